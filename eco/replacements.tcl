# Each banned master of the kit update, by the name that it has in every threshold voltage, and
# what takes its place in the same threshold voltage.

# SAME FUNCTION, STRONGER DRIVE
# The same pins. INV, NAND2, NOR2, AOI21, AOI22, OAI21 and OAI22 keep their width.
set eco_swaps {
  INVxp33     INVxp67
  NAND2xp33   NAND2xp5
  NAND3xp33   NAND3x1
  NOR2xp33    NOR2xp67
  NOR3xp33    NOR3x1
  AOI21xp33   AOI21xp5
  AOI22xp33   AOI22xp5
  AOI31xp33   AOI31xp67
  OAI21xp33   OAI21xp5
  OAI22xp33   OAI22xp5
  OAI31xp33   OAI31xp67
  O2A1O1Ixp33 O2A1O1Ixp5
}

# SMALL GROUPS
# The kit keeps no other drive of these. Each becomes two cells: the first drives the inner net
# (@inner), the second drives the old output Y. A pin named on the right is the old cell's pin.
set eco_groups {
  A2O1A1Ixp33 {
    {AO21x1    {A1 A1 A2 A2 B B}}
    {NAND2xp5  {A @inner B C}}
  }
  AOI222xp33 {
    {AO222x2   {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}}
    {INVx1     {A @inner}}
  }
  AOI311xp33 {
    {AND2x2    {A A1 B A2}}
    {AOI211xp5 {A1 @inner A2 A3 B B C C}}
  }
  AOI321xp33 {
    {AND2x2    {A A1 B A2}}
    {AOI221xp5 {A1 @inner A2 A3 B1 B1 B2 B2 C C}}
  }
  AOI32xp33 {
    {AND2x2    {A A1 B A2}}
    {AOI22xp5  {A1 @inner A2 A3 B1 B1 B2 B2}}
  }
  AOI33xp33 {
    {AO33x2    {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}}
    {INVx1     {A @inner}}
  }
  AOI331xp33 {
    {AO331x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1}}
    {INVx1     {A @inner}}
  }
  AOI332xp33 {
    {AO332x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2}}
    {INVx1     {A @inner}}
  }
  AOI333xp33 {
    {AO333x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}}
    {INVx1     {A @inner}}
  }
  OAI222xp33 {
    {OA222x2   {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}}
    {INVx1     {A @inner}}
  }
  OAI311xp33 {
    {OR2x2     {A A1 B A2}}
    {OAI211xp5 {A1 @inner A2 A3 B B1 C C1}}
  }
  OAI321xp33 {
    {OR2x2     {A A1 B A2}}
    {OAI221xp5 {A1 @inner A2 A3 B1 B1 B2 B2 C C}}
  }
  OAI322xp33 {
    {OR3x1     {A A1 B A2 C A3}}
    {OAI221xp5 {A1 B1 A2 B2 B1 C1 B2 C2 C @inner}}
  }
  OAI32xp33 {
    {OR2x2     {A A1 B A2}}
    {OAI22xp5  {A1 @inner A2 A3 B1 B1 B2 B2}}
  }
  OAI33xp33 {
    {OA33x2    {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}}
    {INVx1     {A @inner}}
  }
  OAI331xp33 {
    {OA331x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1}}
    {INVx1     {A @inner}}
  }
  OAI332xp33 {
    {OA332x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2}}
    {INVx1     {A @inner}}
  }
  OAI333xp33 {
    {OA333x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}}
    {INVx1     {A @inner}}
  }
}
