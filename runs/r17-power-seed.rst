Release 3.1 power on a second workload seed
===========================================

Release 3.1's power of 51.18 mW and the memory gates' enable duty came from
one workload run, seed 1. ``make LEVEL=lowpower power-seed POWER_SEED=2``
runs the workload on run r17's final netlist with seeds 1 and 2, takes each
net's toggle rate and duty from the run, and times the final layout with its
TT parasitics at those rates. Every pin of the layout, 183,074 of them as in
sign-off, gets the run's activity, and the instances are grouped as
``make power-groups`` groups them. The gates' duty comes from the RTL run of
the same seed, over the whole run.

The own script reads 51.17 mW on seed 1, 0.02 mW under sign-off's instance
table of the same seed. Seed 2 reads 0.002 mW more than seed 1::

    run workload, seed 2, core period 1.000 ns, read latency 1/3 phase 1/2
    workload: 502 ACTab in 67 and 67 whole windows, 20 REFab inside them
    pins with simulated activity: 183074, without: 0

.. list-table:: Power by group at TT, mW
   :header-rows: 1

   * - Group
     - Seed 1, sign-off
     - Seed 1, own
     - Seed 2, own
     - Difference
   * - macro clock pins
     - 2.826
     - 2.826
     - 2.826
     - +0.001
   * - macro access power
     - 32.300
     - 32.300
     - 32.300
     - 0
   * - macro leakage and signal pins
     - 2.891
     - 2.891
     - 2.892
     - +0.001
   * - clock tree
     - 3.850
     - 3.850
     - 3.851
     - 0
   * - registers
     - 8.051
     - 8.039
     - 8.039
     - 0
   * - logic
     - 1.158
     - 1.153
     - 1.153
     - 0
   * - hold buffers and spares
     - 0.108
     - 0.108
     - 0.108
     - 0
   * - all
     - 51.184
     - 51.166
     - 51.169
     - +0.002

.. list-table:: Enable duty of the memory clock gates over the whole run
   :header-rows: 1

   * - Gate
     - Seed 1
     - Seed 2
   * - vectors enable
     - 0.13412
     - 0.13414
   * - micro-op 0 and 1 enable
     - 0.03428
     - 0.03428
   * - partial-sum bank 0 read, write
     - 0.02781, 0.02494
     - 0.02782, 0.02494
   * - partial-sum bank 1 read, write
     - 0.01488, 0.01345
     - 0.01488, 0.01345
   * - ingress write, read
     - 0.01419, 0.00806
     - 0.01419, 0.00806

Every gate opens in exactly as many cycles on seed 2 as on seed 1 (5,975 for
the vector memories), and the run is 9.3 ns shorter (44,541.8 against
44,551.0 ns), which moves the vector gate's duty by 0.00002. The seed draws
the data and the PHY's read latency and phase, while the job program, and so the
number of accesses behind each gate, stays the same. The data moves half of the nets' rates,
but the total toggle rate of the design is the same within 0.001%, so the
power by group is unchanged. A second seed therefore does not test the power
figure against another job mix, and a workload with other job sizes would be
needed for that.

The run took 4 min 33 s (4 min 57 s the first time), the two seeds side by
side at four threads each.
Each seed spends about 15 s in the netlist run, 2 min 38 s reading the
432 MB VCD into net activity and 1 min 40 s in the power session. The timer's
own VCD reader was tried first and left 4,887 pins without activity: the
kit's macro views time the read data from the clock edge without a register
group, so the timer gives those outputs, and every load on their nets, no
activity. The power session reads copies of the macro views with those arcs
combinational, as sign-off's power views have them, and applies the run's
rates itself. ``make LEVEL=lowpower power-seed-fault`` drops one toggling
net from seed 1's activity, and the power session stops on its pins.

Sign-off's figure and the own seed 1 differ by 0.02 mW, in registers and
logic. Sign-off's netlist run starts from drawn values and this one from
unknown values, so a few nets count one transition fewer (136 against 137 on
an ingress read data bit). The own session also reads the constraints'
propagated clocks, where sign-off's power session reads only loads and
drivers; the two causes were not separated. Only release 3.1 was run. Release 4.0 takes the same target once its
final layout and its sign-off folder exist.
