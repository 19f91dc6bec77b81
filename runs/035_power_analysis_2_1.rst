Run 035: power of release 2.1 on the workload
=============================================

Release 2.1's layout was rebuilt from its commit (``make release-2-1-layout``, checksum equal
to the released DEF) and the sign-off's power check run on it alone (``signoff run
signoff/parnaiba_erc_1250_eco.toml --only power`` in that folder, the steps of ``make
power-analysis-2-1``). It gave 137.63 mW, the figure of the release run 034. The bank
activity monitor (``tb/bank_activity.sv``) ran the workload on release 2.1's RTL, and
``scripts/power_analysis.py`` read both, at commit 0671de7 with the script's later
consistency checks.

::

   power_analysis: total 137.63 mW (table 84.19 mW + SRAM fixed term 53.44 mW)
   power_analysis: energy per output sample 129.2 pJ at 0.8525 samples per cycle
     class                      cells  internal switching   leakage     total
     SRAM fixed term               16                                   53.44
     macro                         16     53.85      0.17      2.06     56.09
     clock network               1099      2.99      3.21      0.10      6.29
     sequential                 16296     10.03      1.23      0.22     11.48
     combinational              57459      3.23      6.71      0.40     10.33
     all banks: access in 36.3% of bank cycles, 12.1% without repeated reads; clock edges in 100.0% of bank cycles
     SRAM clock pin power if clocked only on accesses: 19.54 mW; only on accesses that are not
     repeated reads: 6.51 mW (now 53.80 mW, 2.69 pJ a cycle)

The SRAM figures of the issue hold: each macro's Liberty gives 1.345 pJ at each clock edge,
3.362 mW a macro at 1.25 GHz, 53.80 mW in all, beside the fixed term of 53.44 mW and 2.06 mW
of leakage; the other pins add 0.05 mW of internal and 0.17 mW of switching power. The
109.5 mW that the release notes called the SRAMs' power is these together, of which only the
clock pins follow the design.

Per bank, the workload reads each bank in 31.7 to 32.2% of its 173,794 cycles and writes it
in 4.4%; 75.2 to 76.5% of the reads repeat the bank's previous read with no write between.

==========================  =========  =============================================
Unit or part                mW         Notes
==========================  =========  =============================================
tile cache                  58.22      56.09 of it the macros' table power
reference bus               6.83       1,024 registers clocked every cycle
clock tree buffers          5.64       914 buffers
bicubic filter              3.08
address unit                2.44       1,009 registers on the free clock
CORDICs                     3.72
request queue               1.28       5,805 registers behind 17 gates, open 5.9%
others                      2.99
==========================  =========  =============================================

Clock gates are open 84.8% of the cycles in the pipeline stages, 5.9% (weighted by
registers) in the request queue, 5.8% in the fill engine and 27.1% in the tile cache. Outside
the reference bus, 1,845 registers run on the free clock, with an estimated 1.31 mW at their
clock pins. The clock tree draws 5.64 mW in buffers, 0.65 mW in gates and an estimated 4.92
mW at the registers' clock pins.

Not checked: the flops' clock pin power is an estimate from Liberty at 20 ps input
transition; the SRAM power rests on its Liberty and on the sign-off's fixed term.
