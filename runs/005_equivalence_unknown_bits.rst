005 Equivalence with undriven bits in the RTL
=============================================

The placed netlist of run 004 (52,000 cells, the RTL units that exist and stand-ins for the rest) was
checked against the RTL with the job that had passed on the flow's first stand-in. The check ran for
16 minutes and ended without an answer::

   Verdict: INCONCLUSIVE (exit 2): golden-x no relation between the registers was found

The reference's findings name one undriven net and one constant x::

   undriven pass_busy
   x Const in parnaiba_erc

``pass_busy`` is read by the registers unit but driven by nothing in the top module, so the reference
holds an x there and the netlist a constant. With ``golden_x: free`` the netlist has to agree whatever
that x holds, which it cannot.

A second try that named both resets also ran out of time at 749 s. The equivalence script now lets
the reference's unknown bits take any value whenever its findings name an x or an undriven net, and
prints those findings, so that they reach the RTL's authors.

==================================  ============  ==========
Job                                 Verdict       Wall time
==================================  ============  ==========
x free                              inconclusive  16 min
x free, both resets named           inconclusive  12.5 min
x as don't care                     equivalent    36 s
x as don't care, resets named       equivalent    100 s
==================================  ============  ==========

The same job found a copy of the netlist with two reference bus bits crossed not equivalent in
100 s. The don't-care setting hides any difference at ``pass_busy`` itself, so that net must be
driven in the RTL, and the check then runs with ``golden_x: free`` again on its own.
