# the project's own four-state check must see a control output left unknown
[[fault]]
name = "lost_dram_reset"
build = "sed -i '/dfi_reset_n <= dfi_reset_n/d' grade/rtl/pims_sched.sv"
command = "make LEVEL=8000 check-reset-xprop"
says = "dfi0_reset_n is x"

# the workload's capacity must be a bound: with the ideal issuer given one
# window counter fewer, the figure passes 100 and the bench fails
[[fault]]
name = "act_capacity_not_a_bound"
build = "sed -i 's/ideal_limit = limit;/ideal_limit = limit - 1;/' eco/avocet_pims_eco1.patch"
command = "make LEVEL=8000 sim SIM_MATCH=test=workload"
says = "is above 100"

# the grade must be safe from reset: with release 1.1's T_RP and T_RFC reset values the
# post-reset PREab and REFab come closer than the DRAM's tRP and tRFC in ns
[[fault]]
name = "release_reset_gaps"
build = "sed -i -e '/t_rp:/s/d17/d15/' -e '/t_rfc:/s/d296/d266/' grade/rtl/pims_pkg.sv"
command = "make LEVEL=8000 sim SIM_MATCH=test=reset_core"
says = "post-reset tRP: REFab 15.000 ns after the PREab, need 16.7 ns"

[[fault]]
name = "release_reset_trfc"
build = "sed -i -e '/t_rfc:/s/d296/d266/' grade/rtl/pims_pkg.sv"
command = "make LEVEL=8000 sim SIM_MATCH=test=reset_core"
says = "post-reset tRFC: REFab 266.000 ns after REFab 1, need 295.5 ns"

# a MACab of subchannel 1 must wait exactly one cycle for subchannel 0's, so a
# yield held one cycle longer fails the issue timing check
[[fault]]
name = "mac_wait_two_cycles"
build = '''sed -i 's/assign go_mac = vec_rd_claim \&\& queue_on \&\& !vec_rd_yield;/logic yield_held;\n  always_ff @(posedge clk) yield_held <= vec_rd_yield;\n  assign go_mac = vec_rd_claim \&\& queue_on \&\& !vec_rd_yield \&\& !yield_held;/' grade/rtl/pims_sched.sv'''
command = "make LEVEL=8000 sim SIM_MATCH=test=workload"
says = "2 cycles after its rules allowed it, expected 1 for the MACab of subchannel 0"

# without the yield both subchannels read the vector memory in one cycle
[[fault]]
name = "mac_yield_removed"
build = '''sed -i "s/yield     (vec_rd_claim0)/yield     (1'b0)/" grade/rtl/avocet_pims.sv'''
command = "make LEVEL=8000 sim SIM_MATCH=test=workload"
says = "0 cycles after its rules allowed it, expected 1 for the MACab of subchannel 0"

# result reads of subchannel 1 that yield to those of subchannel 0 never meet
# them in one cycle, so the paired programs of rdlat miss their case
[[fault]]
name = "rdres_kept_apart"
build = '''sed -i -e 's/^  input  logic vec_rd_yield,/&\n  input  logic rdres_yield,/' -e 's/go_rdres = head_rdres/go_rdres = head_rdres \&\& !rdres_yield/' grade/rtl/pims_sched.sv && sed -i -e "s/^    .vec_rd_yield     (1'b0),/&\n    .rdres_yield      (1'b0),/" -e 's/^    .vec_rd_yield     (vec_rd_claim0),/&\n    .rdres_yield      (rd_tag0_valid),/' grade/rtl/avocet_pims.sv'''
command = "make LEVEL=8000 sim SIM_MATCH=test=rdlat"
says = "the paired programs missed their case"

# an update acknowledged only after tRFC has run out comes too late after the
# longest tile, whose refresh issues after its PREab
[[fault]]
name = "update_waits_for_trfc"
build = '''sed -i 's/assign quiet = /assign quiet = rfc_ok \&\& /' grade/rtl/pims_sched.sv'''
command = "make LEVEL=8000 sim SIM_MATCH=test=phyupd"
says = "acknowledged the update 1943 cycles after its request in the longest tile, the grade allows 1670"
