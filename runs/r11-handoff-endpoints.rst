Scan endpoints with the kit's Liberty
=====================================

An OpenSTA session that read the kit's own Liberty files timed 5,663 of the
9,884 scan endpoints (scan inputs and scan outputs) of release 1.1's hand-off
netlist in shift mode, where sign-off timed all of them. The hand-off SDC
check read the same files in both of its sessions, so its worst slacks
agreed and it passed.

Cause
-----

In the kit's SEQ Liberty the CLK to GCLK fall arc of every ICG cell carries
the condition ``(ENA) + (!ENA * SE)``. In shift mode ``scan_en`` holds SE at
1, the condition is true, and the timer disables the cell's plain arc. For
``u_collector.u_return0.g_word[6].u_gate.u_icg`` at SS::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 17.00:18.88
      v -> v 17.70:19.73
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 17.70:19.73

Only the falling edge of ck_scan reaches GCLK, so no register behind the 44
clock gates has a rising clock, and 8,317 endpoints of each check in shift
mode are left out. Func mode loses none, since SE is 0 there. Sign-off reads
a copy of the SEQ files without that condition, and the layout tool times
every endpoint with the kit's files.

Fix
---

The integration notes (Views, Cell Liberty for flat timing) name the edit:
the condition is deleted from the fall arc of each clock gate in the nine SEQ
files, one line for each of the 10 ICG cells of a file. The hand-off SDC
check builds the edited files, reads them in both sessions, and counts the
endpoints timed for setup and for hold in each mode and corner against
sign-off's table of the same mode and corner. A shortfall in either session
fails.

.. list-table:: Shift mode at SS, release 1.1's hand-off views of run r11
   :header-rows: 1

   * - SEQ Liberty
     - Setup endpoints
     - Hold endpoints
     - Scan endpoints
   * - the kit's
     - 12,396
     - 12,393
     - 5,663
   * - edited
     - 20,713
     - 20,710
     - 9,884
   * - sign-off
     - 20,713
     - 20,710
     - 9,884

Checks run
----------

``make LEVEL=eco1 check-handoff-sdc`` on run r11's hand-off views and sign-off
tables passed, with the counts above at SS and FF and sign-off's counts in
func mode (22,834 setup and 22,831 hold endpoints). ``make LEVEL=eco1
check-handoff-sdc-fault`` saw both damaged inputs fail: the reference pin
taken off one DFI input as before, and the kit's own SEQ files in shift mode
(``CHECK_CELL_LIBERTY_DIR=``), where the worst slacks still agreed::

    ok    shift SS hold ck_scan: worst 23.68 ps, 23.68 ps from the constraints
    FAIL  shift SS hold: 12393 endpoints timed with the hand-off file, 20710 in sign-off
    hand-off SDC check caught the endpoints that the kit's own Liberty leaves untimed

The rest of ``make own-checks-faults`` was not run. Only OpenSTA and
OpenROAD were tried as an integrator's timer.
