VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432 540 ) ;
ROW ROW_0 asap7sc7p5t 108 0 N DO 4 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 108 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - nand_0 NAND2xp33_ASAP7_75t_L + PLACED ( 108 0 ) N ;
END COMPONENTS
END DESIGN
