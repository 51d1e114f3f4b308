# release 3.0 with the memories' clocks gated: its own limits, the grade's modes, macros, ports and crossings
include = ["signoff/avocet_pims_8000_lowpower.limits.toml", "signoff/avocet_pims_8000.modes.toml"]
design = "eco/avocet_pims_8000_lowpower.json"

[files]
synth = "build/avocet_pims_8000_lowpower/synth/avocet_pims.v"
def = "build/avocet_pims_8000_lowpower/final/avocet_pims.def"
gds = "build/avocet_pims_8000_lowpower/final/avocet_pims.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
to = ["u_regs.hold_n"]
reason = "CTRL.HOLD0 and CTRL.HOLD1 are loaded by the CTRL write, with address, flag and data held by the ring node while the request is high"

[[crossing]]
scheme = "other"
from = ["u_ring_node.out_position[2]"]
to = ["scan_out"]
modes = ["func"]
reason = "the ck_ring chain ends at this flop and its scan_out, which is not observed in functional mode; the flop is the last of the chain in the stitch order of this netlist"

# release 2.2's bench faults, built and run as this level's
[[fault]]
name = "hold_gates_update_ack"
build = '''sed -i 's/assign quiet = /assign quiet = !hold \&\& /' grade/rtl/pims_sched.sv'''
command = "make LEVEL=lowpower sim SIM_MATCH=test=phyupd"
says = "an update requested on both idle subchannels with HOLD0 set was not acknowledged on both within 2000 cycles"

[[fault]]
name = "hold_both_edges_one_cycle_late"
build = '''sed -i 's/^+  assign hold = ~hold_n;/+  logic [1:0] hold_late; always_ff @(posedge clk) hold_late <= ~hold_n; assign hold = hold_late;/' eco/avocet_pims_8000_eco1.patch'''
command = "make LEVEL=lowpower sim SIM_MATCH=test=window"
says = "hold: the waiting ACTab of subchannel 1 appeared in W + 3 after the write that cleared HOLD1, expected W + 2"

[[fault]]
name = "n_aaw_one_decision_late"
build = '''sed -i 's/^  assign limit = \(.*\);/  logic [3:0] limit_next; always_ff @(posedge clk) limit <= limit_next; assign limit_next = \1;/' rtl/pims_sched_window.sv'''
command = "make LEVEL=lowpower sim SIM_MATCH=test=window"
says = "window: the waiting ACTab of subchannel 0 appeared in W + 4 after the write of N_AAW 1, expected W + 3"

# the memory models' read-port rule, a T_AAW write taken late, and the trace comparison
[[fault]]
name = "read_port_drops_output"
build = '''sed -i "s/rdata_out <= mem\[raddr_in\];/begin rdata_out <= mem[raddr_in]; rdata_out <= #1 64'bx; end/" models/fakeregfile_64x64.v'''
command = "make LEVEL=lowpower sim SIM_MATCH=test=phyupd"
says = "read port: read data changed with no enabled read edge"

[[fault]]
name = "t_aaw_one_decision_late"
build = '''sed -i "s/^  assign activate_busy = (t_aaw > 10'd1);/  logic [9:0] t_aaw_late; always_ff @(posedge clk) t_aaw_late <= t_aaw; assign activate_busy = (t_aaw_late > 10'd1);/; s/^  assign start_count = (t_aaw == 10'd0) ? 10'd0 : t_aaw - 10'd1;/  assign start_count = (t_aaw_late == 10'd0) ? 10'd0 : t_aaw_late - 10'd1;/" rtl/pims_sched_window.sv'''
command = "make LEVEL=lowpower sim SIM_MATCH=test=window"
says = "window: the ACTab of subchannel 0 in W + 2 after the write of T_AAW 1 was followed by the next in 151 cycles, expected T_AAW 1 to leave the window open"

# release 3.1's built copy damaged after make has patched it, so that only its side of the comparison moves
[[fault]]
name = "trace_write_enable_one_cycle_late"
build = '''make LEVEL=lowpower build/avocet_pims_8000_lowpower/src/patched && sed -i -e 's/^  logic read;$/  logic read;\n  logic [3:0] wrdata_en_late;/' -e 's/^    dfi0_wrdata_en <= \(.*\);$/    wrdata_en_late <= \1;\n    dfi0_wrdata_en <= wrdata_en_late;/' build/avocet_pims_8000_lowpower/src/rtl/pims_bcast.sv'''
command = "make trace-compare"
says = "port dfi0_wrdata_en: release-3.0"

# the released GDS: the one just built must have the committed checksum
[[rebuilt]]
committed = "signoff/releases/avocet_pims_8000_lowpower.gds.sha256"
built = "build/avocet_pims_8000_lowpower/final/avocet_pims.gds.sha256"

# a GDS that differs from the release by one byte
[[fault]]
name = "changed_release_gds"
build = "printf x >> build/avocet_pims_8000_lowpower/final/avocet_pims.gds && make --no-print-directory LEVEL=lowpower gds-checksum"
needs = ["build/avocet_pims_8000_lowpower/final/avocet_pims.gds"]
fails = "rebuilt"
