# ----------------------------------------------------------------------------
# spe_1250.toml
# Sign-off configuration of the sparse projection engine, 1.25 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/spe_1250.limits.toml"
design  = "designs/spe_1250.json"

[vars]
build = "build/spe_1250"

[files]
synth = "$build/synth/spe.v"
def   = "$build/final/spe.def"
gds   = "$build/final/spe.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc  = ["constraints/spe_1250_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spe_1250_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the locked functional entries
# ----------------------------------------------------------------------------

# The scan ports keep half of the core period outside the block, as in the
# standard grade (design specification, section 7.2).
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "weight_*"
modes     = ["shift"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name      = "load_*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "result_*"
modes     = ["shift"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Goals of the specification beyond the locked ones
# ----------------------------------------------------------------------------

# 512 rows of 256 vectors at 8 lanes while the next token loads
[[goal]]
figure = "bench_cycles_loading"
max    = 17536

# Goals of the 1.25 GHz grade: the standard grade's logic power scaled by
# 1.25 with about 9% for faster cells and added stages, and its cell area
# with about 11% for upsized and faster cells (design specification,
# section 7.1)
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 29.0

[[goal]]
figure = "cell_area_um2"
max    = 6400

# Hold reserve at FF in every mode and register skew of every tree at SS
# (design specification, sections 4.12 and 2.1)
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

[[goal]]
figure = "clock_skew_ns"
max    = 0.030

# ----------------------------------------------------------------------------
# Runs from a random start
# ----------------------------------------------------------------------------

# The bench holds both resets from time 0, but the design starts from all
# ones and from random values here, as in the gate-level runs. These runs
# count in the coverage and mutants checks, where every run must pass.
[[extra_bench]]
top      = "spe_tb"
files    = ["tb/spe_tb.sv"]
plusargs = ["+test=registers +verilator+rand+reset+1", "+test=registers +verilator+rand+reset+2"]

# ----------------------------------------------------------------------------
# Core reset across traffic
# ----------------------------------------------------------------------------

# A core reset in the middle of traffic, with both ports offered noise up to
# and including the edge at which the reset ends, then a token and one row a
# lane, run by the sign-off benches and by make restart-check. Each fault
# leaves one port's capture-side ready register out of the reset, which no
# run of tb/spe_tb.sv catches.
[[extra_bench]]
top      = "spe_restart_tb"
files    = ["tb/spe_restart_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[fault]]
patch   = "tests/faults/load_ready_capture_reset.patch"
command = "make GRADE=spe_1250 restart-check"
says    = "restart seed 1: FAIL"

[[fault]]
patch   = "tests/faults/weight_ready_capture_reset.patch"
command = "make GRADE=spe_1250 restart-check"
says    = "restart seed 1: FAIL"

# ----------------------------------------------------------------------------
# Logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["result_data[24]", "result_data[25]", "result_data[26]", "result_data[27]",
          "result_data[28]", "result_data[29]", "result_data[30]", "result_data[31]"]
reason = "the result word's top byte is zero by the specification (doc/interface.rst section 3.3)"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "a slave needs only HTRANS[1] to tell NONSEQ and SEQ from IDLE and BUSY, and treats SEQ like NONSEQ"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_register_bridge.u_core_reset_sync.stage1"]
reason = "the core reset pin is asynchronous; it enters clk_core and, for the bridge's view of the core reset, hclk through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset_sync.stage1"]
reason = "the fabric reset pin is asynchronous and enters hclk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bridge.request", "u_register_bridge.acknowledge"]
reason = "request and acknowledge of the bridge's four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.bundle_addr", "u_register_bridge.bundle_wdata", "u_register_bridge.bundle_write"]
reason = "address, write data and direction are held from before the request rises until the acknowledge is seen, and the core samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.bundle_rdata"]
reason = "read data is loaded before the acknowledge rises and held until the request falls, and the hclk side samples it only after its synchronized acknowledge"
