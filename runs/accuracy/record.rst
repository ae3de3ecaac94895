Table accuracy gate
===================

The gate renders the five acceptance cases with the bit-exact model and the
committed tables, for the binary mask and the 6% attenuated phase-shift
mask, and their tri-tone twins for the tri-tone mask. It compares
``code / clear_code`` at every pixel with the double-precision
coverage-raster reference. The bars are a peak error under 0.4% and an RMS
error under 0.1% of the clear-field intensity. Bilinear lookup at 1/4 pixel
with least-squares entries meets both bars on every case and mask, with the
worst peak at 0.24% (att-PSM jogs) and the worst RMS at 0.036% (tri-tone
line-space).

.. code-block:: text

   PYTHONPATH=model/optics python3 -m d2db_optics.build --out build/optics
   make accuracy                                                   # model binary, all three masks

Each pixel now adds only the pieces of its bin that meet its own window
(Reference-image renderer architecture, Rates and margins). We ran the gate
again with that rule, with the model built into ``build/m/model`` from the
working tree on top of commit 75294d2, and the same tables and reference
rasters:

.. code-block:: text

   PYTHONPATH=model/optics python3 -m d2db_optics.gate --model build/m/model/d2db_model \
       --work build/m/optics/gate --workers 4
   PYTHONPATH=model/optics python3 -m d2db_optics.gate --emulate --work build/m/optics/emu --workers 4

The earlier column is the model that added every piece of the bin. The
outputs of this run were replaced by those of the tri-tone run below, which
repeats its figures.

=================  ================  ================  ================  ================
case               binary            binary            6% att-PSM        6% att-PSM
                   every piece       culled            every piece       culled
                   peak / rms, %     peak / rms, %     peak / rms, %     peak / rms, %
=================  ================  ================  ================  ================
line-space         0.084 / 0.027     0.084 / 0.027     0.083 / 0.024     0.083 / 0.024
contacts           0.095 / 0.008     0.095 / 0.008     0.084 / 0.007     0.084 / 0.007
45-degree jogs     0.200 / 0.012     0.200 / 0.012     0.242 / 0.013     0.242 / 0.013
pads over a band   0.149 / 0.010     0.149 / 0.010     0.181 / 0.012     0.181 / 0.012
bin, stripe edges  0.166 / 0.008     0.166 / 0.008     0.184 / 0.009     0.184 / 0.009
=================  ================  ================  ================  ================

Culling leaves every figure unchanged to the digits of the gate. A piece
that misses a window only contributes the residue of the fitted table
entries where the true corner integral is zero, and for a Manhattan piece
even that cancels exactly. Comparing the images of the two models code by
code, line-space and contacts are identical, and the other cases differ in
at most 5,900 of 196,608 pixels (jogs, att-PSM) by at most 3 codes, none of
them at the worst pixel.

The Python fixed-point emulation culls by its own window test and gives
byte-identical images to the C++ model on every acceptance case, so
``gate_emulated.txt`` matches ``gate_model.txt`` figure for figure. Before
culling the two were also compared on ``ci_short``, ``ci_errors`` and
``worst_parallelograms``. The two were written independently,
clipper included. The worst-density frames are not acceptance cases, but
they were judged as well (``gate_worst_emulated.txt``, emulation and model
byte-identical here too) and stay under 0.008% peak. Their patterns are
finer than the optics resolve, so their images are nearly flat. Culling
moved the peak of ``worst_parallelograms`` from 0.0011% to 0.0061% and left
the other three unchanged.

Tri-tone masks
--------------

A tri-tone mask has a clear background (``t_bg = 1``), the 6% shifter of the
att-PSM mask in layer 0 (``t_0 = -sqrt(0.06) = -0.2449``, 180 degrees) and
chrome in layer 1 (``t_1 = 0``). The settings file ``d2db_tritone.set`` sets
``CONTROL`` to 3 and programs ``TBG_RE = 32768``, ``TFIG0_RE = -8026`` and
``TFIG1_RE = 0``. The reference weights the coverage of each layer by its
step ``t_l - t_bg``, so overlapping figures would add their steps as the
combiner does. The twins hold none. Each acceptance case has a twin
``accept_*_tritone`` from the same generator, with both layers in every
band and across bin, band and stripe edges.

We ran the gate on the working tree on top of 2b0edf2, with the model built
from that tree into a build folder outside it, 6 workers and a fresh
reference cache:

.. code-block:: text

   make accuracy BUILD=<build>/model \
       ACCURACY_FLAGS="--model <build>/model/d2db_model --work <build>/accuracy --workers 6"
   PYTHONPATH=model/optics python3 -m d2db_optics.gate --emulate --work <build>/emulated --workers 6

The outputs are ``gate_model.txt`` and ``gate_emulated.txt``. ``make
accuracy`` took 201 s from a fresh cache, and 475 s in an earlier run of
the same code with the machine more heavily loaded by other jobs. Most of
it draws the fifteen reference images, and a second run with the cache in
place took 5 s.

=================  ================  ================  ================
case               binary            6% att-PSM        tri-tone
                   peak / rms, %     peak / rms, %     peak / rms, %
=================  ================  ================  ================
line-space         0.084 / 0.027     0.083 / 0.024     0.121 / 0.036
contacts           0.095 / 0.008     0.084 / 0.007     0.146 / 0.022
45-degree jogs     0.200 / 0.012     0.242 / 0.013     0.165 / 0.022
pads over a band   0.149 / 0.010     0.181 / 0.012     0.103 / 0.012
bin, stripe edges  0.166 / 0.008     0.184 / 0.009     0.183 / 0.014
=================  ================  ================  ================

The binary and att-PSM figures equal the culled columns of the table above
to every digit of the gate. Before changing anything we ran the gate of
2b0edf2 on the same model binary, and the model's images of those ten rows
are byte-identical to the ones of the new run. The binary references are
bit-identical too, and the att-PSM references differ by at most 8e-15,
because the step is now applied before the convolution rather than after
it.

The tri-tone RMS is higher than the binary one on every case, up to 2.8
times on contacts. An intensity error is first order in the amplitude error
wherever the amplitude is large, and with a clear background that is nearly
every pixel, while a binary mask hides most table errors in its dark
background. The worst RMS, 0.036% on line-space, is still under half the
bar.

The Python emulation renders every one of the fifteen images byte for byte
like the model, tri-tone included, so ``gate_emulated.txt`` and
``gate_model.txt`` agree figure for figure.

``refinement_tritone.txt`` repeats the raster study on band 0 of
``accept_jogs_tritone``. The 1/32 px reference differs from the 1/64 px one
by 0.0036% peak and 0.0007% RMS.

The gate was then run once on a bad input, a copy of ``d2db_tritone.set``
outside the tree with ``TFIG1_RE = 3277`` (chrome passing 1% of the light).
Every tri-tone case fails and the gate exits 1 (``gate_tritone_leaky.txt``):

.. code-block:: text

   accept_line_space_tritone    tritone   5.3122   2.9759  FAIL    (0, 15, 383)
   accept_contacts_tritone      tritone   5.1810   1.7353  FAIL    (0, 3, 654)
   accept_jogs_tritone          tritone   5.2433   1.7671  FAIL    (0, 32, 756)
   accept_big_pads_tritone      tritone   5.2784   0.9449  FAIL    (2, 17, 258)
   accept_edges_tritone         tritone   5.2578   0.8713  FAIL    (0, 45, 705)

   bars: peak < 0.4%, rms < 0.1% of clear-field intensity; 5 failing; 1 s

A copy with ``CONTROL 1``, in which the decoder drops every layer-1 record,
fails every case with peaks of 81 to 101%. Smaller leaks show how much the
bars resolve, again because the leak interferes with the clear background.
``TFIG1_RE = 66`` (``t_1 = 0.002``) passes every case, ``164`` (0.005) fails
the RMS bar on line-space with 0.147%, and ``328`` (0.01) fails every case.

Lookup schemes
--------------

``candidates.txt`` compares schemes with double-precision lookups on the
same cases. Both fit the same hardware, 15,680 words in sixteen memories of
eight EBRs (128 EBRs) and three lerps per part (24 multipliers of 18 x 4
bits per lane), and differ only in the table contents. These figures were
computed before culling and were not run again.

==========================================  ===========  ==========
scheme                                      worst peak   worst rms
==========================================  ===========  ==========
(0) bilinear 1/4 px, sampled entries        0.315%       0.038%
(1) bilinear 1/4 px, least-squares entries  0.253%       0.026%
==========================================  ===========  ==========

We ship (1). The separable-plus-residual scheme and the finer local pitch
were not evaluated, because (1) already meets both bars on the hardware as
built.

The design review expected 1.0 to 1.7% peak from bilinear tables at this
pitch. Our kernels come from a partially coherent source with sigma 0.75,
whose TCC eigenfunctions fall smoothly to zero at the band limit, so the
corner integrals curve far less than those of a coherent pupil with a hard
edge. A side run on the line-space case with a near-coherent source
(sigma 0.05, pixel 61.3 nm, so the same band limit of 0.25 cycle/px)
reproduces the review's figure, and there even the fitted entries miss the
peak bar.

=================================  ==============  ==============
line-space case, binary            sampled         least squares
=================================  ==============  ==============
sigma 0.75 (the optics)            0.120 / 0.038   0.084 / 0.026
sigma 0.05, near coherent          1.081 / 0.257   0.491 / 0.096
=================================  ==============  ==============

Figures are peak / RMS in % of the clear field, double-precision lookups.
The side run is ``side_coherent.py`` in this folder. Its kernel 0 leaves
3.3% of its energy outside the window, so these optics would also miss the
window target by far more than ours.

Corner lookups
--------------

``lookup_check.txt`` evaluates every offset that a clipped piece can
produce, each component in -928..928 q, 3,448,449 offsets per type with no
subsampling, with the lookup rule on the committed integer table against
the exact corner integral. The worst error is 0.086% of ``D_0`` (type 0,
kernel 0), and the RMS is under 0.009%. The type +1 vertex at
``d = (14.5, 7)`` px of the review gives 0.99826 ``D_0`` against 0.99828 by
brute-force quadrature. A table over a 16 px square would clamp that vertex
to 0.67 ``D_0``, which the tests show the check rejects.

Reference
---------

``refinement.txt`` renders band 0 of ``accept_jogs`` at 1/16, 1/32 and
1/64 px. Against the 1/64 px raster the 1/32 px reference used by the gate
differs by 0.0050% peak and 0.0005% RMS, and the 1/16 px raster by four
times that. The reference therefore contributes well under 0.01% to the
figures above.

Planted faults
--------------

Every check was run once on a bad input and failed.

=====================================================  =================================
fault                                                  result
=====================================================  =================================
type +1 entries of kernel 0 scaled by 1.01             gate fails 6 of 10 rows, peak 5.0%
tri-tone settings with chrome at 1% (TFIG1_RE 3277)    gate fails 5 of 5 tri-tone rows
tri-tone settings with CONTROL 1                       gate fails 5 of 5 tri-tone rows
reference ignores the layer, or the background step    tri-tone reference tests fail
reference decodes layer 1 as malformed                 tri-tone reference tests fail
gate reads the binary case or skips the layer check    tri-tone gate tests fail
gate run without the tri-tone mask by default          gate test fails
emulation's layer-1 step without ``t_bg``              emulation-model test fails
a twin in one layer, an overlap across the layers,     tri-tone case tests fail
no stripe-edge contacts, moved figures, no manifest
rows
model binary missing                                   gate reports an error, exit 1
same table, lookup check at every 7th q                FAIL, limit 0.1% of ``D_0``
lerp weight off by one, saturated row index moved,     table tests fail
table part order reversed
reference sampled one raster cell off                  reference tests fail
corner integral without its zero region                kernel tests fail
clipper break heights dropped                          tiling test fails
degenerate check weakened, combiner shift changed      case tests fail
generator seed changed                                 reproduction test fails
=====================================================  =================================

One planted fault survived. Replacing the cell-averaged kernel of the
reference with point samples changes the image by less than the test
tolerance, because both are second-order rules and the normalization to
the clear field cancels the common part.

Not met or not checked
----------------------

* The energy of the four windowed kernels outside the 14-pixel window is
  0.133% (kernel 0 0.026%, kernels 1 and 2 0.276%, kernel 3 1.436%),
  above the 0.1% of the architecture. The optics were not changed to meet
  it. The tables and the reference both use the windowed kernels, so the
  figures above are not affected.
* The gate judges the tables against the windowed four-kernel model. How
  far that model is from the full Hopkins image (84.2% of the TCC trace)
  was not measured.
* The separable and non-uniform table schemes were not evaluated, and the
  lookup schemes were not compared again on the tri-tone mask.
* Every transmission of the three masks is real, so the gate never drives
  the imaginary parts of the combiner. The testbench covers them with its
  synthetic settings, against the model, not against the reference.
* The worst-density frames were not drawn as tri-tone cases here. The
  model's rate gate has its own tri-tone patterns.
* The top-level testbench has not rendered the tri-tone twins. They load
  like any case with ``--set model/optics/data/d2db_tritone.set``.
