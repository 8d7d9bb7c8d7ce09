# Itasca-SEQ sign-off configuration; the limits come from the specification
include = "signoff/itasca_seq.limits.toml"
design = "design.json"

# Tool time-outs are tripled, because the constraint audit sweeps every endpoint of the layout twice
# for each data input and can outlast the usual time-out of a timing session on a loaded machine.
patience = 3

[vars]
layout = "build/flow/final/itasca_seq"
synthesis = "build/flow/synth.v"

[files]
synth = "$synthesis"
def = "$layout.def"
gds = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/itasca_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itasca_seq.shift.sdc"]

# Memories with the project's replace-on-write model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Power
[power]
workload = "test=workload"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb_slave.request", "u_regs.u_config.acknowledge", "u_regs.u_config.cfg_done", "u_reset_ctrl.rst_w"]
reason = "request and acknowledge of the four-phase register handshake, the configured flag and the core-reset status each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_rst_catch.first", "u_reset_ctrl.u_rst_catch.second", "u_reset_ctrl.u_root_catch.first", "u_reset_ctrl.u_root_catch.second", "u_reset_ctrl.permit_first", "u_reset_ctrl.run_permit"]
reason = "rst_n clears the catch flops of both reset sequencers and the two flops of the root's run permit asynchronously; the catch flops release through two stages and each fall is synchronized again before its sequencer acts, and the permit is set again only through its two stages by the root sequencer's drain, long after the catch has released"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hreset_sync.first", "u_regs.u_hreset_sync.second"]
reason = "hresetn asserts the hclk reset asynchronously and releases it through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb_slave.command_write", "u_regs.u_ahb_slave.command_done", "u_regs.u_ahb_slave.command_data", "u_regs.u_ahb_slave.command_address"]
to = ["u_regs.u_config.held_write", "u_regs.u_config.held_done", "u_regs.u_config.held_data", "u_regs.u_config.held_address"]
reason = "the command registers load only at the hclk edge that starts a handshake step, on conditions that change only at edges, so a request raised at that edge carries the whole command loaded with it; they hold it until the acknowledge returns, and the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.read_data"]
to = ["u_regs.u_ahb_slave.read_capture"]
reason = "read data is held stable while the acknowledge is high, and the register slave captures it only on the synchronized acknowledge"

# Bus inputs that the registers do not need
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest register holds 20 bits, and a slave without bursts tells NONSEQ from IDLE by htrans[1] alone"

# Planted faults, each a fix of the design review undone in the RTL
[[fault]]
patch = "tests/faults/gap_request_dropped.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/request_after_release.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/waiting_run_kept.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/merge_open_block_short.patch"
fails = "bench:run/test=merge"

[[fault]]
patch = "tests/faults/merge_mask_missing.patch"
fails = "bench:run/test=merge"

[[fault]]
patch = "tests/faults/look_ahead_stored_only.patch"
fails = "bench:run/test=merge"

[[fault]]
patch = "tests/faults/shadow_kept_in_core_reset.patch"
fails = "bench:run/test=both_resets"

[[fault]]
patch = "tests/faults/reset_pulse_missed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/ports_not_gated.patch"
fails = "bench:run/test=both_resets"

[[fault]]
patch = "tests/faults/gap_port_ready_gap.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/window_read_slot_bit.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/request_unsynchronized.patch"
build = "make synth FLOW_DIR=build/fault THREADS=1 && openroad -exit -no_splash -threads 1 tests/faults/netlist_def.tcl"
fails = "crossings:synchroniser/u_regs.u_ahb_slave.request"
