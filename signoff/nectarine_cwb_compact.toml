include = "signoff/nectarine_cwb_compact.limits.toml"
design = "design.json"
# The constraint audit reads every one of the 2,716 ports twice, before and after the clock tree,
# in one thread a mode, as on the frozen design (110 minutes there). 10 gives 200.
patience = 10

[files]
synth = "build/compact/synth/nectarine_cwb.v"
def = "build/compact/flow/results/asap7/nectarine_cwb/compact/6_final.def"
gds = "build/compact/flow/results/asap7/nectarine_cwb/compact/6_final.gds"

# The derivative is laid out on the updated kit, so every corner is extracted with its scaled rules.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched during layout"

[[allow]]
what = "unread_input"
names = ["snp_req_opcode"]
reason = "every snoop opcode is taken as SnpInv, as the interface specifies, so the opcode is not read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1_reg"]
modes = ["func"]
reason = "the core reset is an asynchronous pin that reaches only its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1_reg"]
modes = ["func"]
reason = "the ring reset is an asynchronous pin that reaches only its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.reg_req", "u_regs.reg_ack", "u_tag_pipe.core_ready"]
reason = "the request and acknowledge of the four-phase register handshake and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_addr", "u_ring.reg_wdata", "u_ring.reg_write"]
reason = "held stable by the ring node while its request is high, and sampled by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.status_error"]
reason = "held stable by the core while its acknowledge is high, and sampled by the ring node only after the synchronized acknowledge"

# The project's directed runs at the ports, at the default 24 tracker entries; scripts/directed_bench.sh
# also runs the rate at 40 entries, which a bench of the same top cannot override.
[[extra_bench]]
top = "cwb_directed_tb"
files = ["models/fakeregfile_128x64.v", "models/fakeram_256x128.v", "tests/directed/cwb_directed_tb.sv"]
plusargs = ["+test=snoop_reads +seed=1", "+test=released_count +case=evict +seed=2", "+test=released_count +case=snoop_taken +seed=2", "+test=released_count +case=snoop_frees +seed=2", "+test=released_count +case=flush +seed=2", "+test=released_count +case=returned +seed=2", "+test=late_bogus +seed=3", "+test=rate +rdown_trip=86 +evict_trip=78 +seed=4", "+test=rate +rdown_trip=42 +evict_trip=34 +seed=4", "+test=reset_ready +seed=5", "+test=way_choice +seed=6", "+test=record_hold +seed=7"]
