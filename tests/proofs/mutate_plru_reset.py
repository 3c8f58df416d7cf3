#!/usr/bin/env python3
"""Writes cwb_tag_pipe_mutant: the tag pipeline with the pseudo-LRU bits reset to 3'b111.

With --broken, a touch also points bit 0 at the pair just used, a change that the proof must
reject.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
broken = "--broken" in sys.argv[3:]
text = open(source).read()
reset_line = "        plru[k] <= 3'd0;\n"
if text.count(reset_line) != 1 or text.count("module cwb_tag_pipe (") != 1:
    sys.exit("FAIL: the reset of the pseudo-LRU bits is not where the mutation expects it")
text = text.replace(reset_line, reset_line.replace("3'd0", "3'd7"))
text = text.replace("module cwb_tag_pipe (", "module cwb_tag_pipe_mutant (")
if broken:
    touch = "    dec_plru[0] = ~dec_way[1];\n"
    if text.count(touch) != 1:
        sys.exit("FAIL: the pair bit update is not where the broken mutation expects it")
    text = text.replace(touch, touch.replace("~dec_way[1]", "dec_way[1]"))
open(target, "w").write(text)
