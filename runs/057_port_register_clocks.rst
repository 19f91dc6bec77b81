Run 057: clocking the port registers of the 1.333 GHz grade
===========================================================

The plan's port registers (1.333 GHz grade, Port registers) need a clock arrival that the
tree gives by design: an input register at or before the mean, so that its input needs less
hold at FF, and every port register within the sign-off's 37.5 ps of the mean. Release 4.0's
tree left them where the tree builder put them. This run adds a step to ``flow/clock.tcl``
that takes each leaf's input port registers (the first registers of every timed path from a
core-clock input) onto buffers of their own, a few sinks each, two tree levels above their
leaf, and hangs the clock gates of input port registers one level up, and it holds each
interface to a window in the clock tree check (``port_windows`` in ``flow/settings.tcl``).
The trials ran at 4 threads in copies of the working tree (``build/trial/p1`` to ``p6``),
with the global route's bar relaxed in the copy so that each could be routed and read.

==========  ===============================  ===========  =========================================
Trial       Step                             Setup SS     Port registers at SS (from the mean)
==========  ===============================  ===========  =========================================
p1 (4.0)    one level up, one BUFx4 a leaf   -43.3 (GR)   input column after the mean, 4-5 hold
                                                          cells on each reference bus input
p2 (4.0)    two levels up, gates two up      -71.7        beat registers -48 ps at FF, 1,100 new
                                                          hold cells on their fan-out
p3          new RTL, two levels up, eight    +14.3        inputs -7 to -31 ps, output stage -38.4,
            sinks a buffer, gates one up                  one AR register -47.8 (bound 37.5)
p4          as p3, branches taken back       +17.3        133 reference bus registers after the mean
            at -30 ps on the estimate
p5          as p4, flow estimates by the     +5.6         skew 106 ps, SRAMs 94.5 ps early: the tree
            extraction rules                              builder was given other wire values
p6          as p3, taken back at -42 ps      +11.0        output stage -37.9 ps, the rest in window
main        as p6, a gate before -33 ps      +9.4         every register in its window
            clocked through a BUFx2
==========  ===============================  ===========  =========================================

Setup is the flow's final figure at SS on its extraction (p1 at global route). p1 and p2 ran
on release 4.0's RTL, whose ``axi_rvalid`` and ``axi_arready`` still reach clock gate enables.
p1's single BUFx4 on the parent net drove up to 24 sinks and clocked the registers later
than the leaf it replaced. Two levels up with eight sinks a buffer clocks the reference bus
inputs 16 to 33 ps before the mean at SS. Taking a branch back a level on the clock tree
stage's estimate works only where the estimate reads the branch about as early as routing
does, which holds at -42 ps but not at -30 ps (p4). Setting the extraction rules in the flow's
own estimates (p5), as the judgment at global route now does (run 056), changed the tree
that the builder made and broke the SRAM offsets, so the flow keeps the platform's values.

The main line's layout (commit of this run's flow, ``make final`` at 8 threads), clock tree
check at SS and FF (``make check-clock-tree``)::

   clock_tree: pass SS input axi_r registers 248, -30.3 to -14.6 ps from the mean (mean -19.3), window -37.5 to +0.0 ps
   clock_tree: pass SS input axi_ar registers 42, -28.5 to -3.3 ps from the mean (mean -26.1)
   clock_tree: pass SS input out_ready registers 67, -35.6 to -7.4 ps from the mean (mean -9.3)
   clock_tree: pass SS input ref_in registers 512, -32.9 to -16.4 ps from the mean (mean -22.1)
   clock_tree: pass SS output ref_out registers 512, -13.5 to -5.8 ps from the mean (mean -10.0)
   clock_tree: pass SS output output_stream registers 64, -8.9 to -7.4 ps from the mean (mean -8.1)
   clock_tree: pass FF input axi_r registers 248, ... (mean -12.9 to -13.3 at FF in p3 to p6)
   clock_tree: pass SS SRAMs within 60.0 ps of their input registers: worst 14.8 ps, 0 of 8 over

The hold cells by cause (``make hold-causes``) against release 4.0 (run 047) and release
4.0's RTL at 750 ps (run 055):

=====================  ===========  ===========  ===========
Cause                  Release 4.0  RTL at 750   This layout
=====================  ===========  ===========  ===========
SRAM inputs            1,055        733          1,141
reference bus inputs   1,645        1,327        1,202
reference bus outputs  680          219          300
AXI inputs             562          775          696
AXI outputs            -            -            30
scan links             1,325        1,475        1,381
total                  5,670        6,011        5,530
=====================  ===========  ===========  ===========

An input register 13 to 22 ps before the mean at FF still takes about two hold cells a
reference bus input (the port buffer resized to an HB cell and one delay cell). The hold
need at FF is the derates' 16 ps, the 8 ps of uncertainty and the flop's hold time less the
offset, about 7 ps, but the repair adds its margin of 10 to 12 ps and takes the kit's HB
cells. An offset that removed them would be about 30 ps at FF, 55 ps at SS, beyond the
sign-off's bound. The AXI input setup paths close with the cells (``axi_rdata[43]`` +20.7 ps,
``axi_rresp[1]`` +25.7 ps on the flow's extraction).

The sign-off's timing group alone on the main line's layout (``signoff run ... --only
timing,lock,design``) passed every item: setup +13.5 ps at SS (``axi_rdata[229]`` into its
beat register), +356.9 ps at TT and +452.2 ps at FF, hold +42.0, +22.5 and +15.0 ps at SS, TT
and FF, and the shift mode +4.95 ns setup with the same hold.

Not run: the sign-off on p1 to p6. The windows were not judged at TT in the trials.
