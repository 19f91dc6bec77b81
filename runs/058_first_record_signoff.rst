Run 058: first record sign-off of the 1.333 GHz grade
=====================================================

The first layout of the grade (run 057), from commit a43bd59, was judged by ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder::

   SIGNOFF PASS parnaiba_erc_1333_w128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==========================
Figure                             Run 058
=================================  ==========================
setup at SS, TT, FF (func)         +13.5, +79.9, +112.6 ps
hold at SS, TT, FF (func)          +27.2, +18.9, +13.9 ps
setup at SS (shift)                +4.95 ns
energy per sample                  79.9 pJ (93.12 mW at 0.8746)
static drop                        1.29% (8.1 mV)
placed cells, registers            72,935, 17,305
mutants, control mutants           100%, 90%
clock insertion SS, skew           286.3 ps, 59.2 ps
port skew (sign-off)               34.4 ps
=================================  ==========================

Every own check passed but one broken case: ``worst-paths-broken`` holds the functional
setup report at SS to another report and must fail, but the functional hold at FF
(+13.9 ps) came within the comparison's 0.5 ps of the setup figure (+13.5 ps), so the
case passed by chance. It now takes the shift mode's setup report (commit e60e8ef), and run
on this run's build it fails as it should::

   worst_paths: FAIL func, setup at SS worst slack +13.5 ps, the sign-off's +4945.7 ps

The layout did not go to release. ``make judge-global-route`` on it, with this run's activity
table, failed: the out_ready registers of one port branch stood 37.7 ps before the mean on
the estimated wires (35.6 ps routed) against the judgment's guarded bar of 33.5 ps. The flow
now sets such a branch half a level later through a buffer (commit 2a83fef), and the record
run of that layout is run 059.
