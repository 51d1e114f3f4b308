include = "signoff/avocet_pims_8000.common.toml"
design = "eco/avocet_pims_8000_eco1.json"

[files]
synth = "build/avocet_pims_8000_eco1/synth/avocet_pims.v"
def = "build/avocet_pims_8000_eco1/final/avocet_pims.def"
gds = "build/avocet_pims_8000_eco1/final/avocet_pims.gds"

# release 2.1's routed layout, as make rebuilds it: cells, pins and clock
# tree held, and every layer held but the signal layers M2 to M7 and their
# vias V1 to V6. M1 is not listed, because each new via to a cell pin brings
# its M1 enclosure; the cells' own M1 stands under base_layers.
[frozen]
start = "build/avocet_pims_8000_spare/final/avocet_pims.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "Pad", "V7", "V8", "V9"]

# The change takes spare cells and metal alone. The nets are those that the
# ECO record derives: 22 new nets between the 22 spare cells and the cut
# pins, and 15 nets whose pins change (11 of the logic and the tie nets of
# the four modules used).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37

# The hold bits' spare flops take the ring's write data, address and write
# flag through the crossing that CTRL.enable already has: they are held while
# the request is high, and the load enable follows from the synchronized
# request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
to = ["spare_control_x103_y24_dff_ck_core", "spare_control_x101_y30_dff_ck_core"]
reason = "CTRL.HOLD0 and CTRL.HOLD1 are spare flops loaded by the CTRL write, with address, flag and data held by the ring node while the request is high"

[[crossing]]
scheme = "other"
from = ["u_ring_node.in_data[6]"]
to = ["scan_out"]
modes = ["func"]
reason = "the ck_ring chain ends at this flop and its scan_out, which is not observed in functional mode; the flop is the last of the chain in the stitch order of this netlist, which is release 2.1's"

# the hold must leave the update's acknowledge to its own rule: with the bit in
# the acknowledge's condition, an update on an idle held subchannel never gets one
[[fault]]
name = "hold_gates_update_ack"
build = '''sed -i 's/assign quiet = /assign quiet = !hold \&\& /' grade/rtl/pims_sched.sv'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=phyupd"
says = "an update requested on both idle subchannels with HOLD0 set was not acknowledged on both within 2000 cycles"

# the bit ORed into the registered request, which also feeds the acknowledge,
# acknowledges an update that was never requested
[[fault]]
name = "hold_on_update_request"
build = '''sed -i 's/phyupd_ack <= phyupd_req_pin \&\& (phyupd_ack || quiet);/phyupd_ack <= (phyupd_req_pin || hold) \&\& (phyupd_ack || quiet);/' grade/rtl/pims_sched.sv'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=phyupd"
says = "dfi0: dfi_phyupd_ack with no request"

[[fault]]
name = "hold_survives_core_reset"
build = '''sed -i 's/hold_n <= 2.b11;/hold_n <= hold_n;/' eco/avocet_pims_8000_eco1.patch'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=reset_core"
says = "CTRL reads 00000006 after a core reset during a hold, expected 00000000"

[[fault]]
name = "hold_read_back_lost"
build = '''sed -i "s/{29'd0, hold, run_enable}/{31'd0, run_enable}/" eco/avocet_pims_8000_eco1.patch'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=errors"
says = "CTRL reads 00000001 after a write of 3, expected 00000003"

# a hold that stops ACTab one decision late lets the paced ACTab of the aimed
# write through in W + 2
[[fault]]
name = "hold_set_one_cycle_late"
build = '''sed -i 's/^+  assign go_act = \(.*\) \&\& !hold;/+  logic hold_seen; always_ff @(posedge clk) hold_seen <= hold; assign go_act = \1 \&\& !(hold \&\& hold_seen);/' eco/avocet_pims_8000_eco1.patch'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=window"
says = "ACTab of subchannel 0 in W + 2 after the aimed write that set HOLD0, the latest is W + 1"

[[fault]]
name = "hold_stops_refresh"
build = '''sed -i 's/assign go_ref = refresh_owed \&\& /assign go_ref = refresh_owed \&\& !hold \&\& /' grade/rtl/pims_sched.sv'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=refresh"
says = "no REFab on held subchannel 0 in two refresh intervals of 600 cycles"

# release 2.1's RTL with the bench of release 2.2: the RTL hunks go, the bench's stay
[[fault]]
name = "release_2_1_rtl"
build = '''sed -i '1,/^--- a\/tb\//{/^--- a\/tb\//!d}' eco/avocet_pims_8000_eco1.patch'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=ring_traffic"
says = "dfi1: ACTab while HOLD1 is 1"

# a register stage on the hold bits moves both edges a cycle late, so the
# release after a clearing write comes in W + 3 by the ring's timing
[[fault]]
name = "hold_both_edges_one_cycle_late"
build = '''sed -i 's/^+  assign hold = ~hold_n;/+  logic [1:0] hold_late; always_ff @(posedge clk) hold_late <= ~hold_n; assign hold = hold_late;/' eco/avocet_pims_8000_eco1.patch'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=window"
says = "hold: the waiting ACTab of subchannel 1 appeared in W + 3 after the write that cleared HOLD1, expected W + 2"

# N_AAW through one more register reaches the decision of W + 3
[[fault]]
name = "n_aaw_one_decision_late"
build = '''sed -i 's/^  assign limit = \(.*\);/  logic [3:0] limit_next; always_ff @(posedge clk) limit <= limit_next; assign limit_next = \1;/' rtl/pims_sched_window.sv'''
command = "make LEVEL=8000eco1 sim SIM_MATCH=test=window"
says = "window: the waiting ACTab of subchannel 0 appeared in W + 4 after the write of N_AAW 1, expected W + 3"

# the released GDS: the one just built must have the committed checksum
[[rebuilt]]
committed = "signoff/releases/avocet_pims_8000_eco1.gds.sha256"
built = "build/avocet_pims_8000_eco1/final/avocet_pims.gds.sha256"
