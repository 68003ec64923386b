# Sign-off configuration of the flat block ldc
include = "signoff/ldc.limits.toml"
design = "design.json"

# About 170,000 cells after the tree and hold repair: every tool gets three
# times its usual time
patience = 3

# The database under test; an earlier stage's can be named while working
[vars]
odb = "build/ldc/6_final.odb"
gds = "build/ldc/6_final.gds"

[files]
synth = "build/ldc/1_synth.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["flow/ldc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldc_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the inferred clock gates take scan_en on their test enable in synthesis"

# Runs beside the twelve of design.json, which is as many as the bench check
# takes: the rate of a layer turned by 90 degrees (a limit of the cache
# geometry that is reported), a CTRL write cut by a core reset, and a ring
# reset in the first copy after a core reset. Coverage and mutants run them
# and need them to pass; the bench and gate-level checks do not.
[[extra_bench]]
top = "ldc_tb"
files = ["tb/ldc_tb.sv"]
plusargs = ["+test=rotated", "+test=reset_ctrl", "+test=reset_copy"]

# Power from the sustained workload, over its active video
[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"

# Fixed fields of every AXI read
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every read is a 32-byte aligned INCR burst of 32-byte beats with ID 0, cache 0011 and protection 000 (interface specification, AXI read master)"

[[allow]]
what = "unread_input"
names = ["m_axi_rid"]
reason = "every read uses ID 0, so beats return in order and the ID carries nothing"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.ctrl_request", "u_config.ctrl_ack", "u_config.copy_request", "u_config.copy_ack", "axi_error",
        "u_ring_reset_sync.second_stage", "u_core_reset_ring_sync.second_stage"]
reason = "the two four-phase handshakes between the ring and core domains, the sticky AXI error flag into STATUS, the ring reset's release into the core, and the end of the core reset as the ring side of CTRL sees it, which the core waits for before it takes a CTRL request"

[[crossing]]
scheme = "qualified"
from = ["u_config.ctrl_transfer", "u_config.transfer_take", "u_config.transfer_global", "u_config.transfer_layer"]
reason = "CTRL is written before its request rises and the transfer set at the snapshot before the acknowledge rises. Both hold until the handshake ends, and the core loads them on its synchronized request or acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_config.request_frame", "u_config.request_take_all"]
reason = "the frame number and the take-all flag are written with the copy request and held until the next one, and the ring domain takes them at its snapshot, on its synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "each raw reset is asserted asynchronously and released through a reset synchronizer in each domain that takes it: core_rst_n also reaches the ring side of the CTRL transfer, which must see a core reset shorter than a ring cycle"

# Points that no input reaches
[[coverage.exclude]]
module = "ldc_frame_ctrl"
text = ["if (!frame_enable) begin"]
reason = "frame_enable changes only through the CTRL four-phase handshake, at least six core cycles apart, while WAKE lasts four cycles after the rise, so no input withdraws the enable in WAKE"

[[coverage.exclude]]
module = "ldc_frame_ctrl"
text = ["default: state <= STANDBY;"]
reason = "state code 7 is never assigned, so no input leads to it"

[[coverage.exclude]]
module = "ldc_walker"
text = [">= {4'd0, fills_here}) begin"]
reason = "pending_count_q equals the layer's slots in the pending state, and a fill only completes a pending slot, so fills never exceed the count plus the allocation"
