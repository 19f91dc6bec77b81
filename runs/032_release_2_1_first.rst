032 First release run of release 2.1
====================================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit f875572 with an empty build
folder took 51 minutes. It rebuilt release 2.0's routed layout from the main line (its DEF
equal to the released one by ``eco/release_2_0.md5``), applied the metal ECO (the same DEF as
run 029, md5 ``13c12135...``), and the sign-off passed at the release bars::

   PASS  frozen       9 of 9 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS parnaiba_erc_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 031's. Every own check passed but one::

   own-checks: eco-wires failed

The target ran the wiring comparison among the checks of the judged layout, which take the
ECO folder as the flow folder, so the comparison looked for release 2.0's layout inside the
ECO folder, remade its start check there and stopped at the checksum; it changed nothing.
The other own checks passed: floorplan, SLVT share, utilization, clock tree by corner and
mode, SRAM read cycle, scan shift of the 17 chains, four-state, all 14 runs of the patched
bench and the tile cache bench, the new runs failing on release 2.0's RTL, the five mutants
of the new RTL, the address unit bench, the hand-off, the view check and the LEF and pin order
against release 2.0's. Commit 5e9b01b runs the comparison on the flow folders as built, and
run 034 is the release run.
