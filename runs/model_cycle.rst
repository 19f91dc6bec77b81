Cycle model of the miss path
============================

The cycle model runs the address unit, the request queue, the fill engine with its write
buffer and the fabric of the workload run cycle by cycle, with the window sequence of the
reference model. It sets the depth of the request queue and of the write buffer, and its
figure for the workload is the one that the bench's ``FIGURE samples_per_cycle`` is compared
with.

Model
-----

Each cycle the model does the following, in this order:

#. The read issue is held for the cycle when the oldest word in the write buffer has waited
   8 cycles.
#. Otherwise the head of the request queue is issued to the tile cache when all its slots
   are filled.
#. Each of the four word lanes writes its oldest word unless the issued window reads that
   bank.
#. The fabric delivers one beat when ``axi_rready`` is 1. ``axi_rready`` is registered, and
   is 1 when every lane had a free entry at the end of the previous cycle.
#. The address unit looks up one window when the queue has room. Its hits are pinned, and
   its misses are allocated together to the least recently used free slots, or it waits
   until that many slots are free.
#. One burst address is sent when fewer than 32 reads are outstanding. The fabric returns
   the first beat 96 cycles later and one beat a cycle after that, in request order.

A fill is 16 two-beat bursts. A beat enters the write buffer in the cycle it is accepted and
can be written from the next cycle. A slot counts as filled when the last of its 128 words is
written, and the window waiting for it can issue in the next cycle. A pass starts its lookups
40 cycles after the previous pass ends (the ray generator, both CORDIC units and the address
unit), and it ends 12 cycles after its last issue (bank read, filter and output). Samples per
cycle are the output samples divided by the cycles from the first burst address to the end
of the last pass, as the bench measures them. Stalled cycles per fill are the cycles of that
span in which no window was issued, divided by the fills.

The figures were made with::

   python3 model/cycle_model.py --queue-depth 128 64 --buffer-beats 4 1

which runs every face and the workload for each pair of depths, 28 cases in 80 s on four
processes. Whole faces were run, with no sampling of tile rows. Every run checks that its
fill count equals the functional cache model's.

Results with 128 entries and four beats
---------------------------------------

==========  ==========  ======  ==========  =============  ============
Case        Samples     Fills   Cycles      Samples/cycle  Stalled/fill
==========  ==========  ======  ==========  =============  ============
Y face 0    2,359,296   10,832  2,629,547   0.897          24.9
Y face 1    2,359,296   10,832  2,629,547   0.897          24.9
Y face 4    2,359,296   22,705  2,992,652   0.788          27.9
Cb face 0   589,824     2,872   664,074     0.888          25.9
Cb face 1   589,824     2,872   664,074     0.888          25.9
Cb face 4   589,824     5,674   748,457     0.788          28.0
Instance    10,616,832  67,205  12,404,956  0.856          26.6
Workload    147,456     949     172,053     0.857          25.9
==========  ==========  ======  ==========  =============  ============

The instance line adds up faces 0, 1 and 4 of luma, Cb and Cr, with Cr taken equal to Cb.
The workload matches the instance to within 0.001 sample per cycle and is above the goal of
0.8.

The stall is the part of the fill latency that the queue does not hide. A lone fill takes
130 cycles from the lookup to the issue of its window, and a full queue hides 128 of them. A
fill that queues behind another at the fabric, which returns one beat a cycle, completes
32 cycles later. A deeper queue removes most of the stall, while more outstanding reads gain
little, as runs of face 0 and of the polar band (tile rows 32 to 63) show:

=================================  ========  ====================
Change                             Y face 0  Y face 4, rows 32-63
=================================  ========  ====================
none                               0.897     0.687
queue of 256 entries               0.973     0.765
64 outstanding reads               0.900     0.722
=================================  ========  ====================

These were made with ``python3 model/cycle_model.py --faces luma:0 luma:4:32:32 --no-workload``
and ``--queue-depth 128 256`` or ``--outstanding-reads 64``.

The polar face alone reaches only 0.788. The loss is concentrated in the tile rows around the
pole, as a run of face 4 in bands of 16 tile rows shows
(``python3 model/cycle_model.py --faces luma:4:0:16 luma:4:16:16 ... --no-workload``):

==============  =====  =============  ==============
Tile rows       Fills  Samples/cycle  Stalled/fill
==============  =====  =============  ==============
0 to 15         2,102  0.878          25.9
16 to 31        3,292  0.826          25.1
32 to 47        5,958  0.688          30.0
48 to 63        5,959  0.686          30.2
64 to 79        3,292  0.824          25.6
80 to 95        2,102  0.879          25.7
==============  =====  =============  ==============

Near the pole the address unit also waits for free slots (12,638 cycles in rows 32 to 47),
because every slot is pinned by a queued window.

Queue and buffer depths
-----------------------

=====  ======  =============  =============  =============  =============
Queue  Buffer  Y face 0       Y face 4       Instance       Workload
=====  ======  =============  =============  =============  =============
128    4       0.897 (24.9)   0.788 (27.9)   0.856 (26.6)   0.857 (25.9)
128    1       0.795 (56.2)   0.656 (54.5)   0.741 (55.4)   0.735 (55.9)
64     4       0.792 (57.2)   0.669 (51.5)   0.745 (54.2)   0.739 (54.8)
64     1       0.714 (87.3)   0.572 (77.7)   0.658 (82.3)   0.650 (83.6)
=====  ======  =============  =============  =============  =============

Samples per cycle, with stalled cycles per fill in parentheses. Both the four-beat buffer and
the 128-entry queue are needed to reach 0.8 on the workload. With a one-beat buffer the
registered ``axi_rready`` admits at most one beat every other cycle, so a fill takes at least
64 cycles of beats. A 64-entry queue hides only half the fill latency.

The polar face is below 0.8 in every case, and both kinds of face are below the estimate in the
design review (0.84 for a polar face and 0.93 for a side face with four beats). The goal
applies to the workload, which mixes side and polar faces as an instance does.

Not run
-------

The model has no random fabric timing and keeps ``out_ready`` at 1. It was not compared with
the bench, since the workload run has not yet been made on the RTL. Faces 2, 3 and 5 belong to
the other instance and were not run. The 40- and 12-cycle pass overheads are estimates of the
pipeline depth and add about 0.3% to the workload's cycles.
