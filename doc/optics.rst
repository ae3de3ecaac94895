Optics model, corner tables and accuracy
========================================

The renderer reproduces the image that the inspection camera records of a
transmission mask. We model that image with Hopkins' partially coherent
imaging theory, split the transmission cross coefficients (TCC) into four
coherent kernels, and turn each kernel into corner tables that the lanes
interpolate. A separate double-precision render that knows nothing of the
tables judges the result. All of this is Python with NumPy in
``model/optics/d2db_optics``.

Inspection optics
-----------------

===========================  ====================================
quantity                     value
===========================  ====================================
wavelength                   193 nm
numerical aperture (mask)    0.75
illumination                 conventional disc, sigma 0.75
pupil                        circular, unaberrated, scalar
pixel at the mask            36 nm
===========================  ====================================

The pixel follows from the optics. The amplitude kernels are band-limited
at NA (1 + sigma) / lambda, so the intensity reaches twice that, and a camera
that samples the intensity at its Nyquist rate needs a pixel of at most
lambda / (4 NA (1 + sigma)) = 36.8 nm. We take 36 nm. In pixel units the
pupil cutoff is 0.140 cycle/px and the kernel band limit 0.245 cycle/px.

The TCC is evaluated on the frequency grid of a 128-pixel period (3,093
frequencies inside the band limit). The source is sampled on a square grid
of 1/2048 cycle/px centred on the axis, so its mirror and 90-degree
symmetries hold exactly. Each matrix entry is the fraction of source points
for which both shifted pupils pass.

Decomposition
-------------

The TCC is Hermitian, so its eigenvectors give kernels
``phi_k = sqrt(lambda_k) V_k`` and the image is the sum of
``|phi_k * m|^2`` with equal weights. We keep the four largest.

======  ===================  =========================================
kernel  share of TCC trace   shape
======  ===================  =========================================
0       58.82%               even, the bulk of the clear field
1       11.51%               odd in x
2       11.51%               odd in y, kernel 1 transposed
3        2.31%               four-fold (d-like), integral zero
======  ===================  =========================================

The four kernels hold 84.2% of the trace. The pair 1 and 2 is degenerate,
and we rotate it onto the x and y mirror axes. Kernel 3 is one of a nearly
degenerate pair (the next eigenvalue is 2.308%, against 2.309%), so a
four-kernel model of this source is slightly anisotropic between Manhattan
and 45-degree features. The reference uses the same four kernels, so the
accuracy figures are not affected.

We rotate each kernel to be real and fix its sign by its integral or first
moment. With a symmetric pupil and source every kernel is real, so the
imaginary table parts are all zero. Only kernel 0 has a nonzero integral,
which means that only kernel 0 contributes to a clear or opaque area.

The kernels are windowed to 14 x 14 pixels. The energy outside the window
does not meet the target of 0.1% for these optics:

======  ===================
kernel  energy outside
======  ===================
0       0.026%
1, 2    0.276%
3       1.436%
all     0.133%
======  ===================

We keep the optics as they are and record the miss as a known issue. The
windowed kernels are the definition that both the tables and the reference
use.

Corner integrals
----------------

``F_k,a(d)`` is the integral of windowed kernel ``k`` over the part of the
window of a pixel at offset ``d = p - v`` that a type-``a`` wedge covers. In
kernel coordinates ``(u, w)`` that is ``w <= dy`` and ``u <= sigma + a w``
inside ``[-7, 7]^2`` with ``sigma = dx - a dy``. Each kernel is a finite
Fourier series, so we integrate ``u`` in closed form mode by mode and ``w``
by three-point Gauss-Legendre on every 1/64-pixel step, summing the steps in
order. The kinks where the slanted side leaves the window fall on step
boundaries, so the result is exact to rounding on the q grid. A brute-force
2D Gauss-Legendre over the wedge polygon agrees to 1e-11 in the tests.

Table construction
------------------

The grid points sit at 1/4 pixel. We fit them by weighted least squares to
the exact ``F`` at every q offset of each type's domain (895 x 895 offsets
for type 0, 1,791 x 895 for the 45-degree types), with the lookup rule of
the format specification as the model. Both the bilinear basis and the
offset grid are tensor products, so the fit splits into one small projector
per axis. The saturated offsets (``U >= L`` or ``W >= 448``) enter with a
weight of 10^4, which pins the saturated row and column to the 1D fit of
the saturated edge function. Points with ``Iu = 0`` or ``Iw = 0`` stay zero.

The fitted values are scaled so that the largest part is exactly 2^16
(62,647.6 table units per unit amplitude), rounded, and the saturated
corner of all three tables is set to ``D_k`` of the type-0 table. That
gives ``D_0 = 65116`` and ``D_1 = D_2 = D_3 = 0``.

The weights fold in the clear-field scaling. A clear field gives
``a_k = D_k`` in the combiner, so ``Pq_0 = 64698`` and the others are zero.
We choose a clear-field code of 40,000 for every mask, and the equal weight
``round(40000 * 2^14 / 64698) = 10129`` gives a clear-field code of
39,998.5. The gate divides by that exact value.

Transmissions
-------------

We judge three masks. The binary mask has clear figures on chrome. The 6%
attenuated phase-shift mask has clear figures in a shifter film that passes
6% of the intensity with a phase of 180 degrees, so ``t_bg = -sqrt(0.06) =
-0.2449``. The tri-tone mask has a clear background and two layers, the same
6% shifter in layer 0 and chrome in layer 1, as on an att-PSM reticle whose
shifter is covered with chrome in some areas.

=========  =========  ===========  ===========
mask       ``t_bg``   ``t_0``      ``t_1``
=========  =========  ===========  ===========
binary     0          1            (unused)
att-PSM    -0.2449    1            (unused)
tri-tone   1          -0.2449      0
=========  =========  ===========  ===========

A register holds ``t`` times 2^15, rounded. Every transmission is real,
because we take the shifter's phase as exactly 180 degrees.

=======================  ===========  ===========  ===========
register                 binary       6% att-PSM   tri-tone
=======================  ===========  ===========  ===========
CONTROL                  1            1            3
TBG_RE                   0            -8026        32768
TFIG0_RE                 32768        32768        -8026
TFIG1_RE                 0            0            0
DC_RE0                   65116        65116        65116
WEIGHT0 to WEIGHT3       10129        10129        10129
=======================  ===========  ===========  ===========

The imaginary parts and the other ``DC`` registers are zero. ``CONTROL``
bit 1 is the tri-tone mode, without which the decoder counts every layer-1
record as malformed. The brightest pixel of the acceptance cases is 1.03 of
the clear field (tri-tone), far below the code limit of 65,535 (1.64).

Table word part order
---------------------

The format specification says a word holds "real then imaginary for kernel
0 to 3". We read this as interleaved, part ``2k`` the real and part
``2k + 1`` the imaginary part of kernel ``k``, which matches the order of
the ``DC_RE0``, ``DC_IM0`` registers. Since the imaginary parts are all
zero in these tables, the other reading would move kernel 1 into part 2.
The bit-exact model takes the same reading, and its images match the
Python emulation byte for byte. Like the model, the emulation adds to each
pixel only the pieces of its bin that meet the pixel's own window, by its
own test of the piece's ends against the window edges.

Reference render
----------------

The reference rasterizes every valid trapezoid of a band to its exact area
in each cell of a 1/32-pixel grid, convolves the grid with the cell
averages of the windowed kernels by FFT, and normalizes the intensity to
the clear field. It runs in 128-pixel chunks with 7-pixel margins and reads
the pixel-rate output directly from a folded spectrum. The cell average
makes a fully covered cell exact, so the error comes only from the kernel
varying across partly covered cells.

The reference follows the combiner's formula
``A_k = t_bg D_k + d_0 S_k,0 + d_1 S_k,1`` with ``d_l = t_l - t_bg`` in
double precision. We rasterize the figures of each layer, weight each
layer's coverage by its step ``d_l`` and convolve the sum once. The
transmission is therefore ``t_bg`` outside every figure and ``t_l`` inside a
figure of layer ``l``. Where figures overlap their steps add, exactly as in
the hardware. Two overlapping figures of layer 0 give ``t_bg + 2 d_0``, and a
point inside a figure of each layer sees ``t_bg + d_0 + d_1``. For the
tri-tone mask that is ``1 - 1.2449 - 1 = -1.2449``, not the 0 of chrome, so
the cases never overlap and the tests check that they don't. A binary or
att-PSM band has no layer-1 figure, and its reference is unchanged to
1e-14.

The discretization error was measured on band 0 of ``accept_jogs`` and, in
the working tree on top of 2b0edf2, of ``accept_jogs_tritone`` (45-degree
edges are the worst case for coverage) against a 1/64-pixel raster, and on
single pixels against exact corner sums:

=============  =====================  =====================
raster         binary                 tri-tone
               peak / rms, % clear    peak / rms, % clear
=============  =====================  =====================
1/16 px        0.0209 / 0.0025        0.0153 / 0.0033
1/32 px        0.0050 / 0.0005        0.0036 / 0.0007
=============  =====================  =====================

The error falls by four for each halving of the step, as it should for a
midpoint rule, so the 1/32-pixel raster that the gate uses is within about
0.007% of the exact image at its worst pixel, more than fifty times below
the peak bar. The single-pixel tests agree to 5e-5 of the clear field.

Test cases
----------

``tests/cases/generate.py`` writes every case file with fixed seeds. The
manifest lists each case with its band and record counts and the number of
records that the decoder must count as malformed or degenerate. Figures
never overlap, and every figure within 8 pixels of a band is sent with it.

=====================  =====  =============================================
case                   bands  contents
=====================  =====  =============================================
accept_line_space      3      2 px lines at 4, 5, 6 and 8 px pitch, vertical
                              and horizontal, across band and stripe edges
accept_contacts        3      contact arrays, 1.5 to 4 px at 4 to 8 px pitch
accept_jogs            3      lines with 45-degree jogs, 45-degree lines with
                              pointed ends, octagonal contacts
accept_big_pads        3      pads taller than a band, a pad with a hole,
                              a large octagon, lines beside the pads
accept_edges           3      figures on bin corners and edges, across and
                              outside the stripe edges, long 45-degree edges
ci_short               2      eight figures for the testbench
ci_errors              2      malformed and degenerate records mixed with
                              good ones, in shuffled order
worst_contacts         1      2 x 2 px contacts on a 4 px pitch
worst_squares          1      an area of abutting 4 x 4 px squares
worst_line_ends        1      2 px lines in 3 px pieces, tip to tip
worst_parallelograms   1      abutting 45-degree parallelograms, 4 x 4 px
=====================  =====  =============================================

Edge positions are drawn on the q grid, so the lookups cover every lerp
fraction. The worst-density frames hold exactly one vertex per 4 px^2 inside
the band. ``accept_edges`` and ``ci_short`` both hold a piece under a
45-degree edge along ``x + y = 12`` of a bin, whose vertex right of the bin
must still darken pixel (7.5, 7.5).

Each acceptance case has a tri-tone twin, ``accept_*_tritone``, in the
manifest's group ``tritone``. The generator draws the same figures with the
same random sequence and gives each one a layer by a fixed rule, so the
twin keeps every figure of the binary case. Both layers appear in every band,
and each layer crosses bin, band and stripe edges. The contacts, jogs and
pads cases hardly reach the stripe edges, so their twins also get small
contacts of both layers across both stripe edges wherever there is room.

==============================  ==================================================
tri-tone case                   layers
==============================  ==================================================
accept_line_space_tritone       vertical lines alternate shifter and chrome at
                                every pitch, horizontal lines two by two
accept_contacts_tritone         shifter arrays, chrome arrays and checkerboards
                                of both, isolated contacts alternating
accept_jogs_tritone             jogged lines, 45-degree lines and octagons
                                alternating
accept_big_pads_tritone         a shifter pad taller than the case, a chrome pad
                                with a hole, a shifter octagon, a chrome pad past
                                the stripe edge, lines and contacts of both
accept_edges_tritone            bin-corner figures, stripe-edge figures, long
                                45-degree edges and bin-line squares alternating
==============================  ==================================================

A case file has no field for the tri-tone mode. A twin is marked by its
name, its manifest group and its layer bits, and is rendered with
``model/optics/data/d2db_tritone.set``, which sets ``CONTROL`` to 3 and
programs ``TFIG1``.

Accuracy
--------

The lookup check evaluates every offset that a clipped piece can produce
(each component in -14.5..14.5 px, 3.45 million per type) with the lookup
rule on the committed integer table and compares it with the exact corner
integral. A type +1 vertex at ``d = (14.5, 7)`` px is probed separately
against the brute-force quadrature. Both must stay within 0.1% of ``D_0``,
a bound that any clamping fault exceeds by two orders of magnitude.

The gate renders the five acceptance cases with the table method and
compares ``code / clear_code`` with the reference at every pixel, for the
binary and att-PSM masks and, on the tri-tone twins, for the tri-tone mask.
A tri-tone case whose band lacks either layer is an error. The bars are a
peak error under 0.4% and an RMS error under 0.1% of the clear-field
intensity. Bilinear lookup at 1/4 pixel with least-squares entries meets
both bars on all three masks, so it is the scheme that the hardware builds.
The figures below come from the working tree on top of 2b0edf2, and the run
record in ``runs/accuracy`` has them per case and mask, with the comparison
of lookup schemes.

=========================================  ==============  ==============
check                                      worst           limit
=========================================  ==============  ==============
single lookup, every reachable offset      0.086% of D_0   0.1% of D_0
lookup at d = (14.5, 7) px, type +1        0.002% of D_0   0.1% of D_0
acceptance cases, peak (att-PSM jogs)      0.242%          0.4%
acceptance cases, RMS (tri-tone lines)     0.036%          0.1%
=========================================  ==============  ==============

Commands
--------

The package runs with ``PYTHONPATH=model/optics`` from the top of the tree.

===========================================================  ===========================
command                                                      result
===========================================================  ===========================
``python3 -m d2db_optics.build``                             everything below
``python3 -m d2db_optics.make_kernels --out K.npz``          kernel file
``python3 -m d2db_optics.build_tables --kernels K --out D``  table and settings files
``python3 tests/cases/generate.py``                          case files and manifest
``python3 -m d2db_optics.reference --case C --out R``        ``.ref`` file
``python3 -m d2db_optics.render render --tables ...``        ``.img`` by emulation
``python3 -m d2db_optics.lookup_check``                      every-offset lookup check
``python3 -m d2db_optics.candidates``                        lookup schemes compared
``python3 -m d2db_optics.gate``                              accuracy gate, model binary
``python3 -m d2db_optics.gate --emulate``                    accuracy gate, emulation
``python3 -m d2db_optics.gate --masks tritone``              tri-tone twins only
===========================================================  ===========================

``make accuracy`` builds the model and runs the gate on all three masks. On
6 workers it took 3.5 to 8 minutes, depending on the load of the machine,
while the fifteen reference images were drawn, and 5 seconds once they were
cached. The gate fails when the
model binary is missing or exits with an error.
The pytest files ``tests/python/test_optics_*``, ``test_tables_*``,
``test_reference_*`` and ``test_cases_*`` take under a minute and need
only NumPy and pytest. ``test_emulation_culling.py`` also runs the model
binary (``build/model/d2db_model``, or the path in ``D2DB_MODEL``) on one
band of the jogs case and fails when the binary is missing, and
``test_reference_tritone.py`` does the same on one band of the tri-tone jogs
case.
