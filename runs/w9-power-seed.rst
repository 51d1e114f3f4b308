Release 4.0 power on a second workload seed
===========================================

``make LEVEL=wide power-seed POWER_SEED=2 POWER_SEED_SIGNOFF=build/signoff-w9``
ran the workload with seeds 1 and 2 on run w9's final netlist and timed both
on its final layout's TT parasitics with every pin at its net's simulated
rate, beside the trial sign-off's instance table of seed 1 (10 min 8 s,
beside the release run).

As for release 3.1 (``runs/r17-power-seed.rst``), the second seed moves the
power by 0.002 mW and each gate's duty by at most 0.00002: the seed draws
the data and the PHY's read latency and phase, but not the jobs, so every
gate opens in the same cycles. The own script reads seed 1 0.02 mW under
sign-off. A workload with another job mix would be needed to test the
power against a different traffic; none was run.

The table below is the target's report
(``build/avocet_pims_8000_wide/reports/power_seed2.rst``) as it wrote it::

    ========================================== ================ =========== =========== =============== ======
    group                                      seed 1, sign-off seed 1, own seed 2, own seed 2 - seed 1 change
    ========================================== ================ =========== =========== =============== ======
    clock pins behind vectors enable           0.722            0.722       0.722       +0.000          +0.0%
    clock pins behind micro-op 0 enable        0.092            0.092       0.092       +0.000          +0.0%
    clock pins behind micro-op 1 enable        0.092            0.092       0.092       +0.000          +0.0%
    clock pins behind partial-sum bank 0 read  0.299            0.299       0.299       +0.000          +0.0%
    clock pins behind partial-sum bank 0 write 0.268            0.268       0.268       +0.000          +0.0%
    clock pins behind partial-sum bank 1 read  0.160            0.160       0.160       +0.000          +0.0%
    clock pins behind partial-sum bank 1 write 0.145            0.145       0.145       +0.000          +0.0%
    clock pins behind ingress write            0.153            0.153       0.153       +0.000          +0.0%
    clock pins behind ingress read             0.173            0.173       0.173       +0.000          +0.0%
    macro clock pins                           2.104            2.104       2.105       +0.000          +0.0%
    macro access power                         32.300           32.300      32.300      +0.000          +0.0%
    macro leakage and signal pins              2.630            2.630       2.631       +0.001          +0.0%
    clock tree                                 3.819            3.819       3.819       +0.000          +0.0%
    registers                                  8.075            8.063       8.063       +0.000          +0.0%
    logic                                      1.204            1.199       1.199       +0.000          +0.0%
    hold buffers                               0.012            0.012       0.012       +0.000          +0.8%
    spares                                     0.094            0.094       0.094       -0.000          -0.0%
    fill, taps and decaps                      0.000            0.000       0.000       +0.000
    all                                        50.239           50.222      50.224      +0.002          +0.0%
    ========================================== ================ =========== =========== =============== ======
    
    Enable duty of the memory clock gates over each whole run, seeds 1 and 2
    
    ======================== ======= ======= ==========
    gate                     seed 1  seed 2  difference
    ======================== ======= ======= ==========
    vectors enable           0.13412 0.13414 +0.00002
    micro-op 0 enable        0.03428 0.03428 +0.00000
    micro-op 1 enable        0.03428 0.03428 +0.00000
    partial-sum bank 0 read  0.02781 0.02782 +0.00001
    partial-sum bank 0 write 0.02494 0.02494 +0.00000
    partial-sum bank 1 read  0.01488 0.01488 +0.00000
    partial-sum bank 1 write 0.01345 0.01345 +0.00000
    ingress write            0.01419 0.01419 +0.00000
    ingress read             0.00806 0.00806 +0.00000
    ======================== ======= ======= ==========
    
    The own script reads 50.22 mW on seed 1 against sign-off's 50.24 mW (-0.02 mW), and 50.22 mW on seed 2 (+0.002 mW from its own seed 1).
