Run 043: trace of the model error of out_ready
==============================================

The hand-off's timing model, written by the router, has read the slack of ``out_ready``
lower than the block since release 2.0. In release 3.0 (run 042) it reads the setup slack
6.3 ps low at SS and 3.6 ps low at TT; at FF and for hold it is within 2 ps. Every other port
agrees within 1 ps.

The worst setup path of ``out_ready`` at SS runs through its port buffer, an OR2, an AO332,
two chained full adders (``FAx1``, carry-in to carry out, then carry-in to sum), an AND3, a
third full adder, an XNOR2 and an AND2 into ``u_output_packer.used[4]``. No other port's
paths pass a full adder; the output packer's count of used places does. Release 2.0 had
traced its error to a net on two pins of one gate; this path has none.

``make model-adder-trace`` builds a small netlist of these cells
(``tests/cases/model_adders``), each other input driven by a register of its own, lets the
router write its timing model at SS as the hand-off does, and times each input in the
netlist and in the model with OpenSTA:

==============================================  ==============  ===============
Path from the input                             setup lower in  hold lower in
                                                the model (ps)  the model (ps)
==============================================  ==============  ===============
out_ready's cells, the whole path               34.82           90.01
the path up to the adders (BUF, OR2, AO332)     0.43            0.81
two chained adders                              5.35            25.97
XNOR2 and AND2                                  0.00            0.00
one adder, carry-in to carry                    0.30            1.89
one adder, carry-in to sum                      0.07            0.45
two chained adders, other inputs untimed        83.68           40.87
==============================================  ==============  ===============

The error comes with the full adders: single stages and the other cells of the path agree
within 2 ps, and two or more chained adders make the model pessimistic by 5 to 90 ps,
depending on the timing of their other inputs. In the block those inputs come from
registers near the adders, and the error is 6.3 ps. OpenSTA's own ``write_timing_model``
on the block was no alternative: its model read the ``ref_out`` ports 56 ps off.

The cause lies in the router's model of chained full adders, which the project cannot
change, and the layout cannot avoid it without changing synthesis for this one counter. The
error is on the safe side, and ``flow/model_errata.csv`` lists it with its bounds (7.5 ps at
SS, 5.5 ps at TT), as the SoC's margin on the model's setup of ``out_ready``. The two rows
of release 2.2 that had gone (FF setup, SS hold) were taken out.
