Projection accuracy of the reference model
==========================================

The reference model computes the source position (sx, sy) of every output sample with the
integer arithmetic of the interface specification, section Reprojection arithmetic. This run
compares sx / 64 and sy / 64 with the ideal projection of the sample centre, computed in
double precision, over all six luma faces (1536 x 1536 from a 7680 x 3840 plane) for each
CORDIC iteration count from 12 to 16. The longitude error is taken modulo the plane width,
so the seam on face 2 does not count as an error.

The figures were made with::

   python3 model/erc_model.py accuracy

which prints one line for each face and iteration count and took 85 s on one core.

Results
-------

Errors are in source samples. The last column is the largest angle between the model's
position and the ideal one, in units of the equatorial sample pitch (one turn / 7680).

===  ==========  ===========  ======  ======  ======  ==========
n    max dx      max dx       rms dx  max dy  rms dy  max angle
     faces 0-3   faces 4, 5
===  ==========  ===========  ======  ======  ======  ==========
12   0.635       7.097        0.346   0.718   0.345   0.895
13   0.338       7.409        0.175   0.446   0.175   0.491
14   0.203       7.550        0.096   0.318   0.092   0.318
15   0.131       7.628        0.064   0.244   0.055   0.251
16   0.103       7.659        0.054   0.241   0.043   0.242
===  ==========  ===========  ======  ======  ======  ==========

At the delivered count of 14 the RMS error is below 0.1 sample in both directions, and no
sample of any face lies more than 0.32 equatorial samples from its ideal position.

Faces 1 to 3 give exactly the figures of face 0. Their sx differs from face 0's by a whole
quarter of the plane width (122,880 in units of 1/64 sample) at every (i, j) and sy is equal,
because the quadrant fold and the first CORDIC step map a quarter turn exactly.

Longitude near the poles
------------------------

The large dx on faces 4 and 5 comes from the four samples next to the pole (for example
(766, 764) on face 4), where the CORDIC input (X, Y) is only a few times 32 and the longitude
is poorly resolved. Every longitude meets at the pole, so these samples are still within
0.29 equatorial samples of the ideal direction on face 4. Away from the pole
the polar faces are as accurate as the side faces (RMS dx 0.112 on face 4 at n = 14).

Chroma faces
------------

The same comparison on the 768-sample faces of a 3840 x 1920 plane, in chroma samples, was
made with ``python3 model/erc_model.py accuracy --chroma`` (21 s). The chroma errors are
smaller than the luma ones, but not by a full factor of two, because the CORDIC inputs are
half as large.

===  ==========  ===========  ======  ======  ======  ==========
n    max dx      max dx       rms dx  max dy  rms dy  max angle
     faces 0-3   faces 4, 5
===  ==========  ===========  ======  ======  ======  ==========
12   0.329       3.548        0.175   0.422   0.174   0.469
13   0.188       3.705        0.093   0.292   0.091   0.297
14   0.137       3.767        0.062   0.241   0.054   0.242
15   0.106       3.814        0.050   0.250   0.042   0.250
16   0.091       3.830        0.048   0.246   0.040   0.250
===  ==========  ===========  ======  ======  ======  ==========

Not run
-------

The figures cover the source position only. The error that the bicubic weights and the
10-bit rounding add to the output samples was not measured against a floating-point filter.
