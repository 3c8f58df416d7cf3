#!/usr/bin/env python3
"""Writes cwb_tracker_mutant: the tracker with push_pulled[17] updated during a core reset too.

With --broken, entry 17 also keeps push_pulled when it is allocated again, a change that the
proof must reject.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
broken = "--broken" in sys.argv[3:]
text = open(source).read()
reset_branch = """      if (rst) begin
        own_valid[i] <= 1'b0;
        push_valid[i] <= 1'b0;
"""
mutated_branch = reset_branch + """        if (i == 17) begin
          if (alloc_push && push_free_index == i[5:0]) begin
            push_pulled[i] <= 1'b0;
          end else if (resp_own_take && own_pushes && push_free_index == i[5:0]) begin
            push_pulled[i] <= 1'b0;
          end else if (rsp_valid && pull_ok && rsp_index == i[5:0]) begin
            push_pulled[i] <= 1'b1;
          end
        end
"""
if text.count(reset_branch) != 1 or text.count("module cwb_tracker #(") != 1:
    sys.exit("FAIL: the reset branch of the tracker's entry updates is not where the mutation expects it")
text = text.replace(reset_branch, mutated_branch).replace("module cwb_tracker #(", "module cwb_tracker_mutant #(")
if broken:
    allocation = """        if (alloc_push && push_free_index == i[5:0]) begin
          push_valid[i] <= 1'b1;
          push_snooped[i] <= 1'b0;
          push_pulled[i] <= 1'b0;
"""
    if text.count(allocation) != 1:
        sys.exit("FAIL: the push entry allocation is not where the broken mutation expects it")
    text = text.replace(allocation, allocation.replace("push_pulled[i] <= 1'b0;", "push_pulled[i] <= (i == 17) & push_pulled[i];"))
open(target, "w").write(text)
