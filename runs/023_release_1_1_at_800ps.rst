023 Release 1.1's RTL at 800 ps on release 1.1's flow
=====================================================

This run asked whether the 1.25 GHz grade needs RTL changes. The folded sources of commit
6b23652 (release 1.1's RTL and bench) were synthesized with the core clock at 800 ps and
placed and routed with release 1.1's flow unchanged (``make final`` with the period changed
in the constraints, in a folder of its own), and the sign-off command judged the routed
layout for slack, electrical rules and the frozen pins (``--only
slack,electrical,clocks,frozen``, a configuration naming that folder).

Release 1.1's own tables (run 022) lose 89 ps at 800 ps: 928 of 34,684 setup endpoints fail
at SS, down to -68.7 ps in the bicubic filter and -65.2 ps in the address unit
(``scripts/failing_endpoints.py``, implementation plan, 1.25 GHz grade). Synthesized for
800 ps, the same RTL gave other cells:

==============================  ===========================  ===========================
Figure                          Release 1.1 at 889 ps        Run 023 at 800 ps
==============================  ===========================  ===========================
Synthesized cells, area         55,790, 19,609.0 um2         56,126, 19,650.9 um2
RVT / LVT / SLVT (placed)       84.0 / 11.5 / 4.5%           76.3 / 15.7 / 8.0%
Placed WNS at SS (ideal clock)  +14.4 ps                     +5.7 ps (bicubic filter)
Ends within 40 ps, placed       not counted                  123, none failing
Flow's routed WNS at SS         +12.9 ps                     +21.6 ps
Sign-off setup SS / TT / FF     +20.3 / +156.1 / +214.0 ps   +28.1 / +114.4 / +156.4 ps
Sign-off hold SS / TT / FF      +30.6 / +20.3 / +13.4 ps     +32.8 / +20.3 / +13.4 ps
Routed SLVT share               4.4% (placed)                10.4% of 75,465 cells
==============================  ===========================  ===========================

The sign-off's slack (36 of 36 items) and electrical (13 of 13) checks passed. Its frozen
check failed: the flow's pin placer, given the new netlist, moved 475 pins and changed the
order of 458 against release 1.1::

   FAIL  frozen  2 of 4 items passed
         fail pins: 475 changes: apb_paddr[10] (was M5 27.648 0.0 27.672 0.084, is M5 44.16
         0.0 44.184 0.084), ...

Decision
--------

Synthesis at 800 ps closes every group of release 1.1's failing paths by cell choice, and
the routed layout passes sign-off slack with +28.1 ps at SS, so the grade keeps release
1.1's RTL (implementation plan, RTL changes). The pins must come from release 1.1's layout
rather than the placer, which led to the pin table of run 024. The clocks check of this
partial run was not waited for.
