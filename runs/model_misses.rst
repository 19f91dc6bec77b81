Tile cache misses and the workload
==================================

The functional cache model follows the walk of a pass window by window. It looks up the
one, two or four source tiles that each window touches, and a tile that is not cached is
fetched into the least recently used of the 32 slots, where a slot's age is the number of
the last window that referenced it and the lower slot goes first on a tie. This is the
choice that the address unit makes, because a slot that is still pinned by a queued window
is always younger than every free one, so the fills do not depend on timing. The cycle model
counts its own fills and checks them against this model on every run.

The figures were made with::

   python3 model/miss_stats.py

which runs faces 0, 1 and 4 of an instance, luma (1536 x 1536 from 7680 x 3840) and Cb
(768 x 768 from 3840 x 1920), first each face as one pass and then each of its tile rows as
a pass of its own. It took 7 s on four processes. Cr has the geometry of Cb and is counted
twice in the instance totals.

Whole faces
-----------

=======  ====  =========  ======  ============
Plane    Face  Samples    Fills   Fills/sample
=======  ====  =========  ======  ============
Y        0     2,359,296  10,832  0.004591
Y        1     2,359,296  10,832  0.004591
Y        4     2,359,296  22,705  0.009624
Cb, Cr   0     589,824    2,872   0.004869
Cb, Cr   1     589,824    2,872   0.004869
Cb, Cr   4     589,824    5,674   0.009620
=======  ====  =========  ======  ============

=============  ==========  ======  ============
Instance       Samples     Fills   Fills/sample
=============  ==========  ======  ============
luma           7,077,888   44,369  0.006269
chroma         3,538,944   22,836  0.006453
total          10,616,832  67,205  0.006330
=============  ==========  ======  ============

Face 1 gives exactly the fills of face 0, because its source positions are those of face 0
shifted by a quarter of the plane width, which is a whole number of tiles. The polar face
needs twice the fills of a side face. Its worst tile rows are those through the pole (row 48
of the luma face needs 0.026 fills a sample as a pass of its own), because near the pole the
longitude changes quickly along the walk and one tile row of output touches most source tile
columns of the top rows.

Workload
--------

The workload is one tile row of each face for each plane, so 9 passes and 147,456 samples
(the limit is 150,000). A tile row run as a pass of its own starts with an empty cache, like
every bench pass. For each face, the row taken is the one with the lowest fills per sample
that is still at or above the whole face's. The two chroma planes take the two lowest such
rows, Cb the first and Cr the second. ``model/make_vectors.py`` makes the same choice and
writes these passes, in this order, to the workload vectors.

=====  ====  ===============  =======  =====  ============
Plane  Face  Tile row (ROW0)  Samples  Fills  Fills/sample
=====  ====  ===============  =======  =====  ============
Y      0     8                24,576   114    0.004639
Y      1     8                24,576   114    0.004639
Y      4     29               24,576   237    0.009644
Cb     0     15               12,288   60     0.004883
Cr     0     20               12,288   60     0.004883
Cb     1     15               12,288   60     0.004883
Cr     1     20               12,288   60     0.004883
Cb     4     14               12,288   122    0.009928
Cr     4     15               12,288   122    0.009928
=====  ====  ===============  =======  =====  ============

Every pass covers the whole width of its face (COL0 0, COLS 96 for luma and 48 for chroma,
ROWS 1).

=======  ==================  ===================
Kind     Workload            Whole faces
=======  ==================  ===================
luma     0.006307 (465)      0.006269
chroma   0.006565 (484)      0.006453
total    0.006436 (949)      0.006330
=======  ==================  ===================

The workload's fills per sample are above those of the three whole faces for luma, for
chroma and in total, as the verification plan requires. The row of the polar luma face
crosses the seam, which runs from the pole to the top edge of that face. The script exits
with an error when the chosen rows break the sample limit or fall below the whole faces.

Not run
-------

Faces 2, 3 and 5 belong to the other instance and were not run. Partial tile rows were not
needed.
