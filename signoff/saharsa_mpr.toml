include = "signoff/saharsa_mpr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/saharsa_mpr.synth.v"
def = "build/layout/final/saharsa_mpr.def"
gds = "build/layout/final/saharsa_mpr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Capture: test_mode 1 and scan_en 0, every domain on scan_clk through its clock mux.
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The specification binds no period in capture, so the tester's clock of shift mode is given here.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The tester's window at the pins in shift and capture, which the specification leaves to the implementation.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan outputs in functional mode, where only the chains' last flops drive them and the parent ignores them.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_gray", "*_fifo.read_gray"]
reason = "Gray pointers of the lane FIFOs and the output FIFO, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_phase", "*_fifo.read_phase"]
reason = "reset handshake phases of each asynchronous FIFO, a two-bit Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_control.sweep_active"]
reason = "the SRAM clearing sweep holds each lane FIFO's read side, which the lane side learns through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "each chain's last flop drives its scan output, which the parent reads only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.g_row*.entry"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dsp_rst_n", "lane_rst_n*"]
modes = ["func", "capture"]
reason = "raw resets enter only the two-flop reset synchronizer of their own domain, in capture as in functional mode"

[[crossing]]
scheme = "reset"
from = ["*u_lane_reset_sync.u_sync.stage2", "u_core_reset_sync.u_sync.stage2", "u_dsp_reset_sync.u_sync.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset enters the far side of its FIFOs through a second two-flop synchronizer there"

# FAULTS
[[fault]]
patch = "tests/faults/bank_forward_unmasked.patch"
fails = "bench:run/test=fields*"
release = true

[[fault]]
patch = "tests/faults/count_forward_unmasked.patch"
fails = "bench:run/test=fields*"
release = true

[[fault]]
patch = "tests/faults/control_reserve_removed.patch"
fails = "bench:run/test=fullfifo*"
release = true

# The crossings are searched in the synthesized netlist, which stands in for the layout.
[[fault]]
patch = "tests/faults/read_pointer_binary.patch"
build = "make synth && make -f tests/faults/faults.mk netlist-def"
fails = "crossings:synchroniser/*_fifo.write_gray"
release = true

[[fault]]
name = "capture_out_of_fence"
build = "make -f tests/faults/faults.mk capture-moved"
command = "make check-lanes"
says = "check_lanes: FAIL (lane 3"

# The capture simulation reads the routed netlist, which the fault changes in the copy: every
# test_mode load but the clock-mux selects moved onto scan_en.
[[fault]]
name = "test_mode_loads_on_scan_en"
build = "make fault-test-mode-on-scan-en"
command = "make capture-sim"
says = "capture_sim: FAIL"
needs = ["build/layout/final/saharsa_mpr.v", "build/views/spare_cells.csv"]

# The same loads moved in the synthesized netlist: onto scan_en the capture run fails in gate
# simulation of that netlist, onto the complement of test_mode its functional comparison with
# the routed netlist does.
[[fault]]
name = "test_mode_loads_on_scan_en_synth"
build = "make fault-synth-test-mode-on-scan-en"
fails = "gatesim:synth/test=capture"
release = true

[[fault]]
name = "test_mode_loads_on_not_test_mode_synth"
build = "make fault-synth-test-mode-on-not-test-mode"
fails = "equiv:registers"
release = true

# HAND-OFF VIEWS
# The views of release 1.5, committed in handoff/1.5 and signed off in both grades. One Liberty set
# serves both; each grade has its own standalone functional SDC. The SDCs name the final DEF by its
# sha256.
[[rebuilt]]
committed = "handoff/1.5/lef/saharsa_mpr.lef"
built = "build/views/lef/saharsa_mpr.lef"

[[rebuilt]]
committed = "handoff/1.5/lib/saharsa_mpr_*.lib"
built = "build/views/lib/saharsa_mpr_*.lib"

[[rebuilt]]
committed = "handoff/1.5/sdc/saharsa_mpr.func.sdc"
built = "build/views/sdc/saharsa_mpr.func.sdc"

[[rebuilt]]
committed = "handoff/1.5/sdc/saharsa_mpr.func_1200mhz.sdc"
built = "build/views/sdc/saharsa_mpr.func_1200mhz.sdc"

[[rebuilt]]
committed = "handoff/1.5/sdc/saharsa_mpr.shift.sdc"
built = "build/views/sdc/saharsa_mpr.shift.sdc"

[[rebuilt]]
committed = "handoff/1.5/sdc/saharsa_mpr.capture.sdc"
built = "build/views/sdc/saharsa_mpr.capture.sdc"

[[rebuilt]]
committed = "handoff/1.5/spare_cells.csv"
built = "build/views/spare_cells.csv"

# The flushwrite and configrate runs. Since design.json holds sign-off's bound of twelve runs, they
# stand as an extra bench, which coverage and mutants run. make bench-checks runs them with the others.
[[extra_bench]]
top = "saharsa_mpr_tb"
files = ["tb/saharsa_mpr_tb.sv"]
plusargs = ["+test=flushwrite", "+test=configrate"]
