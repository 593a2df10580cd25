Triplet seeder specification
============================

The board receives one time-multiplexed event of drift-chamber hits every
600 ns, finds track seeds from hit triplets in three seeding layers of one
45 degree chamber sector, and sends up to 32 seeds per event to the fitter a
fixed time after the event's last hit. Two images are built from one
SystemVerilog source for an LFE5U-85F-7 in CABGA554. Variant A requires the
circle in the bend plane to pass through the beam line. Variant B drops that
constraint for displaced tracks. Both share one shell (link receivers and
transmitters, spy buffer, register port, clocking) and differ only inside the
four seeding engines.

This document fixes the formats and the exact integer algorithms. The Python
model in ``model/`` implements them and is the reference that the RTL must
match bit for bit. Every number that verification needs is given once, here
or in the interface document. Where a value is chosen from the model's
statistics, the run that chose it is named.

Detector model
--------------

Each seeding layer is a superlayer with an axial and a stereo sense layer, so
the event has six sense layers. The layer field of a hit names one of them.

=====  ========  ==========  ============================
Layer  Kind      Radius (m)  Stereo angle
=====  ========  ==========  ============================
0      axial     0.40
1      stereo    0.42        tan = +0.03
2      axial     0.60
3      stereo    0.62        tan = -0.03
4      axial     0.80
5      stereo    0.82        tan = +0.03
=====  ========  ==========  ============================

Every sense layer has 1024 cells around the full circle, so a cell spans
6.136 mrad. Cell ``c`` covers azimuth ``[c, c+1) * 2*pi/1024`` at ``z = 0``
and its wire sits at the cell centre. A stereo wire is rotated, so a track
crossing stereo layer ``s`` at height ``z`` is measured at azimuth
``phi - z * tan_s / r_s``. The wire length is 2.4 m.

Positions inside the seeding logic are integers in units ``u`` of 1/64 cell
(2*pi/65536 rad). A hit in cell ``c`` with drift distance ``d`` (in u, 0 to
31) on side ``s`` (+1 towards larger azimuth, -1 towards smaller) sits at

::

    x = 64*c + 32 + s*d

Board ``b`` (slot address 0 to 7) owns cells ``128*b`` to ``128*b + 127`` of
every sense layer. The link delivers overlap bands as well, 8 cells on each
side of the axial layers and 16 on each side of the stereo layers, so the
board receives 144 axial and 160 stereo cells per sense layer. A track
belongs to the board, and inside it to the engine, that owns the cell of its
middle axial hit.

Why the bands are this wide: in variant B the inner axial hit can lie 6.9
cells from the middle one (curvature 4.9 cells plus impact parameter 2.0
cells), and the drift adds half a cell, so 8 cells cover it. A stereo hit can
lie up to 7.0 cells from the circle's azimuth because of its ``z`` (at most
0.043 rad for ``|z0| <= 0.1 m`` and ``|cot theta| <= 1.2``), and the circle's
azimuth at a stereo radius can lie 6.2 cells from the middle hit's cell, so
16 cells cover both with a margin of 2.3 cells.

Event generator
~~~~~~~~~~~~~~~

The model's generator makes the events for the efficiency runs and the
testbench cases. All of its numbers are in the table below and are assumed,
not measured.

=========================  ==================================================
Quantity                   Value
=========================  ==================================================
Field, curvature limit     1.5 T, pT >= 1.5 GeV/c, so ``|kappa| <= 0.30 /m``
Signal tracks              Poisson, mean 6 per event, azimuth at r = 0.6 m
                           uniform over the board's axial band plus 1 cell
Curvature                  uniform in [-0.30, +0.30] /m
Impact parameter d0        A: Gaussian, sigma 0.05 mm. B: uniform in
                           [-15, +15] mm
z0, cot(theta)             Gaussian z0 with sigma 40 mm cut at 100 mm,
                           cot(theta) uniform in [-1.2, +1.2]
Hit efficiency             0.998 per sense layer crossed
Resolution                 0.15 mm Gaussian on the drift distance
Drift velocity, TDC        20 um/ns, 0.25 ns per count (5 um per count)
Noise                      uniform over the delivered cells of each layer,
                           Poisson with a mean that tops the layer up to
                           27.5 hits per event
=========================  ==================================================

A signal track's hit in a layer is the cell it crosses, with drift time
``round(|D + e| / 0.005 mm)`` saturated at 2047, where ``D`` is the
distance to the wire along the azimuth and ``e`` the resolution error. A
noise hit has a uniform drift time over the layer's half cell. Two hits in
one cell are kept as two hits.

The generator spreads the event's hits over the 24 lanes the way the
upstream transmitter does. The hits are put in a random order and dealt round
robin, hit ``i`` to lane ``i mod 24`` and slot ``i div 24``. An event with
more than 192 hits first loses hits of the overlap bands, the last ones in
the random order first, then hits of owned cells, until 192 remain. The
truncation flag is then set on every lane.

Efficiency and fake rate
~~~~~~~~~~~~~~~~~~~~~~~~

The denominator is every generated signal track whose middle axial crossing
lies in a cell owned by the board (with ``|d0| <= 15 mm`` in variant B, which
holds for every generated track). A track is found when an output seed
carries exactly its three axial hit IDs. Lost hits, link truncation and every
overflow count as losses. The fake rate is the fraction of output seeds whose
three axial hits are not all from one signal track. The targets are 98% in
variant A and 95% in variant B.

The run also reports a looser figure, in which a track is found when a seed
holds at least two of its axial and two of its stereo hits. It is given for
information only. The targets apply to the strict definition above.

With a hit efficiency of 0.998 per layer and six hits required, at most
98.8% of the tracks can be found, so the target of variant A leaves 0.8% for
every other loss.

Link frames
-----------

Every lane runs at 480 Mb/s with 8b/10b coding, so a symbol takes 20.833 ns
and an event slot of 600 ns holds 28.8 symbols. The upstream transmitters run
from the machine clock, so the lanes are mesochronous with the board.

Hit word
~~~~~~~~

=======  ======  ==============================================
Bits     Field   Meaning
=======  ======  ==============================================
23:14    wire    cell number on the sense layer, 0 to 1023
13:11    layer   sense layer, 0 to 5 (6 and 7 are never sent)
10:0     drift   drift time, 0.25 ns per count
=======  ======  ==============================================

Input frame
~~~~~~~~~~~

Frame ``n`` starts on the first symbol boundary at or after the start of
slot ``n``, that is at symbol ``ceil(28.8 * n)`` counted from slot 0. The
frame start therefore sits 0, 2, 4, 6 or 8 bits after the slot boundary for
``n mod 5`` equal to 0 to 4, and frames are 29, 29, 29, 29 and 28 symbols
apart. The ``n mod 5`` count is the slot phase.

======  ===========  ==========================================================
Symbol  Content      Notes
======  ===========  ==========================================================
0       K27.7        start of frame
1       header       bit 7 truncation flag, bits 6:4 event number mod 8, bits
                     3:0 hit count (0 to 8)
2-25    8 hit slots  hit ``j`` in symbols ``2 + 3j`` to ``4 + 3j``, most
                     significant byte first; unused slots are zero
26      CRC-8        over symbols 1 to 25
27-     K28.5        idles up to the next frame (one or two)
======  ===========  ==========================================================

The CRC-8 has polynomial ``x^8 + x^2 + x + 1`` (0x07), initial value 0, no
reflection and no final inversion. The 8b/10b code is the standard
Widmer-Franaszek code, sent bit ``a`` first, with running disparity negative
after reset.

Hit ``j`` of lane ``l`` has the event-local hit ID ``8*l + j`` (0 to 191).
The order in which the board processes the hits is a different number, the
order key ``24*j + l``, because the slots of all lanes arrive side by side.

Link capacity: 24 lanes carry at most 192 hits against a mean of 165. A
track brings its six hits together, so the count per event has a standard
deviation of about 18.6 rather than the 12.8 of a Poisson count, and 7.3% of
events exceed 192 (0.70 hits lost per event, measured by the model). The
upstream transmitter therefore drops hits of the overlap bands before hits
of owned cells when it truncates, because an owned track needs overlap hits
only near the sector edge. The link protocol, with this truncation rule, is
an assumption about the upstream transmitter and is marked as such in the
interface document.

Output frame
~~~~~~~~~~~~

Eight lanes carry the seeds in frames of the same shape, so exactly 32 seeds
fit.

======  ==========  ===========================================================
Symbol  Content     Notes
======  ==========  ===========================================================
0       K27.7       start of frame
1       header      lane ``i``: bits 7:5 are the flags of input lanes
                    ``3i+2``, ``3i+1``, ``3i``; bits 4:0 are bits
                    ``5i+4 : 5i`` of the event word
2-25    4 seeds     seed ``k`` of the event goes to lane ``k mod 8``, position
                    ``k div 8``, in symbols ``2 + 6p`` to ``7 + 6p``, most
                    significant byte first; unused positions are zero
26      CRC-8       over symbols 1 to 25
27-     K28.5       idles
======  ==========  ===========================================================

An input lane's flag is set when its frame for the event was missing, had a
CRC error, a code error, a wrong event number or a bad hit count, or the lane
is disabled by register.

Event word (40 bits):

=======  ==============================================================
Bits     Field
=======  ==============================================================
15:0     event number
21:16    seed count, 0 to 32
22       seed overflow: seeds were left out by the merger's limit
23       work overflow: a pair, queue, line or seed store budget ran out
24       hit overflow: a hit was dropped by a router queue, a full bin
         cell or the middle list
25       input truncated: some lane's truncation flag was set
26       reload: the event was in flight when the event counter was
         reloaded or the machine domain was reset
27       flushed: the event's data was flushed by a reset
35:28    seeds left out by the merger's limit, saturating at 255
39:36    zero
=======  ==============================================================

Seed word
~~~~~~~~~

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
47:40    inner        hit ID of the layer 0 hit
39:32    middle       hit ID of the layer 2 hit
31:24    outer        hit ID of the layer 4 hit
23:21    signs        drift sides of inner, middle, outer, 1 for minus
20:13    slope bin    ``w2 >>> 2`` as 8-bit two's complement
12:7     z0 bin       ``E23 >>> 1`` as 6-bit two's complement
6:5      engine       engine number
4:0      quality      ``min(31, cost >> 2)``
=======  ===========  ====================================================

``>>>`` is an arithmetic shift (floor division by a power of two). The seed
inside the board also carries its three stereo hit IDs, and the
one-seed-per-hit rule applies to all six.

Receivers
---------

Each lane's receiver centres its sampling point with the input delay, finds
the 10-bit symbol boundary on the K28.5 comma, decodes, checks the frame and
writes the frame's hits into a deskew buffer that the core reads at fixed
times.

A 10-bit code is valid when it appears in the 8b/10b table for either
running disparity, and it is decoded by table lookup without checking the
running disparity. A K character in a header, hit or CRC position, or an
invalid code there, is a code error. The frame's status is then decided as
below. Every status except good and truncated sets the lane's flag in the
event's output frame.

==============  ========================================  ====================
Status          Cause                                     Hits used
==============  ========================================  ====================
good            frame correct                             all
truncated       header bit 7 set, frame correct           all
crc error       CRC mismatch                              all (they were
                                                          already forwarded)
code error      a code error in symbols 1 to 26           those hits without a
                                                          code error
event mismatch  header event bits differ from the         none
                board's event number mod 8
count error     header hit count above 8                  none
missing         no start of frame in the lane's window    none
disabled        lane disabled by register                 none
==============  ========================================  ====================

A header with a code error counts as an event mismatch. When several causes
apply, the first row that applies, read from the bottom of the table, wins.
A lane's frame for slot ``n`` is the first K27.7 that starts between its
nominal symbol and 2 symbols later. Without one the lane is missing. The
input truncated bit of the event word is set only by lanes whose status is
truncated, so header bit 7 of a frame with a CRC or code error is ignored.

A lane that has four missing, code error or event mismatch frames in a row
is declared unaligned and searches for the comma again. It is aligned again
after four commas at the same bit offset and then takes the next frame that
starts in its window. After a reset of its receiver, a lane first scans the
input delay in 32 steps of 4 taps, counting code errors over 40 symbols per
step, and sets the delay to the middle of the longest error-free run. A lane
must be back within 100 events of its data becoming good again, and the
other lanes are not stalled meanwhile.

The model does not predict the events a lane spends realigning. The
testbench reads each event's lane flags from the output frame, checks them
against the faults it injected and the 100-event limit, and gives the flags
to the model, which then predicts the seeds exactly.

Hit router
----------

The router gives every hit to each engine whose slice contains its cell.
Engine ``e`` of board ``b`` has the origin cell ``E0 = 128*b + 32*e``, and a
hit's relative cell is ``rho = ((c - E0 + 512) mod 1024) - 512``.

===========  ================  =====================================
Layers       Slice (rho)       Use
===========  ================  =====================================
2 (middle)   0 to 31           middle hit list of the owning engine
0 and 4      -8 to 39          inner and outer bins
1, 3 and 5   -16 to 47         stereo bins
===========  ================  =====================================

A hit outside every slice is counted as unused and dropped. Slices are 48 or
64 cells wide and engine origins 32 apart, so an axial or stereo hit goes to
at most two engines.

Hit ``(l, j)`` reaches the router in cycle ``5*j + (l div 5)`` of the event's
routing window, so five lanes are read per core cycle. In each cycle the
router pushes the arriving hits, in increasing lane order, into one queue per
engine and sense layer, eight entries deep. Every queue writes one hit per
cycle, the oldest, into its bins or list, starting the cycle after the push.
A queue writes before it takes the cycle's pushes, so it holds at most eight
hits at the end of a cycle. A hit dropped for two engines is counted twice.
A hit that meets a full queue is dropped and counted. A hit still queued 52
cycles after the window opens is dropped and counted. The test phase starts
after that cycle.

Every hit is therefore written in increasing order key within its engine and
layer, and that order decides slots and list positions below.

Drift tables
~~~~~~~~~~~~

When a hit is written, its drift time is converted by the table of its sense
layer into ``d``, 0 to 31 u. The tables are generated by the model with

::

    d = min(31, floor(t * 0.005 mm / (r_layer * 2*pi/65536 * 1000 mm) + 0.5))

and are held in block RAM, 2048 entries of 5 bits per sense layer. They are
committed as generated files with their generator and can be rewritten over
SPI.

Seeding engine
--------------

Each engine works on one event while later events are binned. Bin spaces are
indexed by the core sequence count modulo 4, a count that increments at
every slot marker and is never loaded. The engine finds its pairs and its
stereo matches on bit arrays, in the manner of the Tiny Triplet Finder ("A 3D
FPGA Track Segment Seeding Engine", section "General Structure of the Tiny
Triplet Finder"), and then tests every pair and match exactly on the stored
drift distances. The engine keeps all
its seeds, and the merger ranks the seeds of the four engines together.

Bins
~~~~

Inner (layer 0) and outer (layer 4) bins have 48 cells (``rho`` from -8 to
39), the stereo bins 64 cells (-16 to 47). Every cell holds ``K = 2`` slots.
A hit takes the lowest free slot of its cell, and a hit that finds both slots
full is dropped and counted as a hit overflow. A slot keeps the hit ID, the
drift distance ``d`` and a valid bit. The valid bits are cleared in one cycle
when the bin space is taken for a new event.

Two slots per cell are needed because a cell holds 0.19 hits on average. With
one slot, a track loses a hit whenever an earlier hit shares its cell, about
9% per layer. With two, the loss is ``P(2 others) / 3``, about 0.45% per
layer over five binned layers, and the model run gives the effect on the
efficiency.

Middle hits (layer 2 with ``rho`` from 0 to 31) go to a list in increasing
order key, at most 16 per event. Further ones are dropped and counted.

Bit arrays
~~~~~~~~~~

Every binned cell is cut into four bins of 16 u. Bin ``q`` of cell ``rho``
covers ``x`` from ``64*rho + 16*q`` to ``64*rho + 16*q + 15``, so the bin
index of a position is ``floor(x / 16) = 4*rho + q``. A valid slot with drift
distance ``d`` has its plus solution in bin ``q = 2 + [d >= 16]`` and, when
``d > 0``, its minus solution in bin ``q = [d <= 16]``. A hit with ``d = 0``
has one solution, the plus one. A bin therefore lies on one side of its wire,
and a slot has at most one solution in it.

The axial layers keep one bit per bin and slot. The stereo layers keep one
bit per bin, set when either slot has a solution in it, and the solution of a
stereo bin is that of slot 0 if it has one there, else that of slot 1.

Circle steps
~~~~~~~~~~~~

The test phase of an event has ``T_TEST = 40`` core cycles, numbered 0 to
39. Each middle hit gives two circle steps, plus side first, so middle hit
``m`` of the list (from 0) gives steps ``2m`` and ``2m + 1``. Step ``k``
takes the middle solution ``x2 = 64*rho_m + 32 + s2*d2``. The minus step of a
middle hit with ``d2 = 0`` is empty.

The pairs of a step are the inner solutions in bins ``i`` and the outer
solutions in bins ``o`` with both bins in cells ``rho_m - W`` to ``rho_m +
W`` (bins ``4*(rho_m - W)`` to ``4*(rho_m + W) + 3``) and

::

    ceil((2*x2 - T_R - 30) / 16)  <=  i + o  <=  floor((2*x2 + T_R) / 16)

These are exactly the bin pairs that hold solutions with ``|x1 + x3 - 2*x2|
<= T_R``, because ``x1 + x3`` lies between ``16*(i + o)`` and ``16*(i + o)
+ 30``. The range spans five or six values of ``i + o``. A step's pairs are
ordered by increasing ``i``, inner slot, ``o`` and outer slot.

Step lanes
~~~~~~~~~~

An engine has ``P`` step lanes, and a lane tests one pair per cycle. The
steps are examined in order, at most one per cycle, and step ``k`` never
before cycle ``k``. A step without pairs is passed over in the cycle it is
examined. A step with pairs waits until a lane is free, and in that cycle it
goes whole to the lowest-numbered free lane. The lane tests the step's
``j``-th pair ``j`` cycles later and is free again after its last pair.
Examination stops at cycle ``C_P = 36``, and no pair is tested in cycle 36 or
later. A step that has not been examined by then, or whose lane has not
tested all its pairs, is counted as work overflow. The engine does not know
the pairs of a step it has not examined, so such a step counts whether it has
pairs or not.

Sixteen middle hits give 32 steps, so the examination alone never reaches
``C_P``. Only the pairs of crowded events do.

Circle test
~~~~~~~~~~~

A pair is tested exactly on the positions of its two solutions, with sides
``s1`` and ``s3`` taken from the bins:

::

    R = x1 + x3 - 2*x2      (phi1 + phi3 - 2*phi2)
    K = x3 - x1             (phi3 - phi1)

Variant A passes the pair when ``|R| <= T_R`` and ``|K| <= T_K``. In
variant A ``R`` is a residual, because three points on a circle through the
beam line at equal radial spacing have ``phi1 + phi3 - 2*phi2`` within 0.8 u
of zero. Variant B passes it when ``|R| <= T_R`` and ``|K + 3*R| <= T_C``.
There, ``R`` measures the impact parameter (``R = 0.4167 * d0`` rad with
``d0`` in m) and ``K + 3*R`` the curvature (``0.2 * kappa`` rad).

A passing pair is a candidate with one drift-side combination, its signs
index ``4*[s1 < 0] + 2*[s2 < 0] + [s3 < 0]``, ``R`` and ``K``. The mirror of
a track (all three sides flipped) is tested as a candidate of its own, so the
line test, not the circle residual, decides between the two.

A pair tested in cycle ``t`` gives its candidate to the queue in cycle ``t +
3``, lanes in increasing order, and at most ``QUEUE`` candidates enter the
queue per event. Later ones are dropped and counted as work overflow. The
candidate's queue index is its entry number.

Line test
~~~~~~~~~

The candidate's azimuth at each stereo radius is predicted as

::

    Q_s = x2 + ((G_s * K + H_s * R) >>> 8)

with ``G = (-115, 13, 141)`` for stereo layers 1, 3 and 5 in both variants,
``H = (85, 85, 85)`` in variant A and ``H = (93, 5, 148)`` in variant B. The
A coefficients fit a straight line ``phi(r)`` to the three axial points, and
the B coefficients pass ``phi(r) = alpha + beta*r + gamma/r`` through them
exactly.

A stereo hit of layer ``s`` has the positions ``x = 64*rho + 32 +/- d``. For
a track, ``x1 = Q1 - w1``, ``x2 = Q2 + w2`` and ``x3 = Q3 - w3``, where ``w_s
= z_s * 0.03 / r_s``. The middle layer has the opposite sign because its
stereo angle is reversed. With ``z = z0 + r * cot(theta)``, ``w_s = 0.03 *
(cot(theta) + z0 / r_s)``, so the ``w`` values of a straight track from the
beam line differ only through ``z0``, and a track shows up on the stereo bit
arrays as a coincidence of the three layers along ``w``.

With ``b_s = floor(Q_s / 16)``, the unit looks at every relative bin ``j``
from ``-W2 / 16`` to ``W2 / 16`` (-30 to 30) for

* layer 3 bin ``b2 + j`` set,
* the first of the layer 5 bins ``b3 - j + dj3`` set, for ``dj3`` in the order
  0, -1, 1,
* the first of the layer 1 bins ``b1 - j + dj1`` set, for ``dj1`` in the
  order 0, -1, 1, -2, 2.

The coincidence with the smallest ``(|dj3|, |dj1|)``, then the lowest ``j``,
gives the three stereo solutions ``x1``, ``x2`` and ``x3`` of its bins. The
engine then forms

::

    E12 = x1 + x2 - (Q1 + Q2)      (= w2 - w1 = -0.0230 * z0)
    E23 = x2 + x3 - (Q2 + Q3)      (= w2 - w3 = +0.0118 * z0)
    M   = 21*E12 + 41*E23          (line residual, zero for a straight line)

``M`` is 50 times ``(r1*w1 + r3*w3 - 2*r2*w2)`` with the sign reversed, which
is proportional to ``z1 + z3 - 2*z2`` and vanishes for any straight line
because the stereo radii are equally spaced. The candidate becomes a seed
when ``|M| <= T_L``, ``|E12| <= T12`` and ``|E23| <= T23``. The seed keeps
the three stereo hits, ``w2 = x2 - Q2``, ``E23`` and the score ``S = |M| +
32*|E23|``. The ``|E23|`` term prefers a ``z0`` near the beam spot. ``E23``
is 1.2 u per 10 mm of ``z0``, so the term weighs one sigma of the ``z0``
spread (40 mm, 4.9 u, plus 4 u of measurement) about as much as one sigma of
``M`` (259 u, measured).

The ranges ``dj3`` of one bin and ``dj1`` of two bins stand for ``T23`` and
``T12`` on the bit arrays, and the exact bounds after the choice remove what
the bins let through.

Line units and their schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine has ``L`` line units, and a unit tests one candidate per cycle. In
each cycle ``t`` from 0 to 39 the units are taken in increasing number, and
each takes the oldest candidate not yet started whose queue cycle is at most
``t - 1``. Candidates still waiting after cycle 39 are dropped and counted as
work overflow.

Seed cost and seed store
~~~~~~~~~~~~~~~~~~~~~~~~

::

    cost   = ((C_R * |R|) >> 2) + (S >> 4)
    bucket = min(15, cost >> 3)

``C_R`` is 8 in variant A, so the circle residual weighs twice per unit, and
1 in variant B, where ``R`` is the impact parameter and only breaks near
ties in favour of prompt tracks. A lower cost is better.

The engine keeps its first ``STORE = 64`` seeds in queue order. Later seeds
are dropped and counted as work overflow. The engine does not rank its
seeds.

Seed merger
~~~~~~~~~~~

The stored seeds of all four engines are merged in increasing bucket, then
engine, then queue index. At most ``MERGE = 48`` are examined, two per core
cycle, and none after the 32nd accepted one. A seed is accepted when none of
its three axial hit IDs and at most one of its stereo hit IDs is already used
by an accepted seed. A used stereo hit is then removed from the seed (its ID
is marked absent), and the seed's remaining IDs are marked used. The
accepted seeds, in order, are the event's output seeds. Seeds that were not
examined are counted in the event word as left out, and the seed overflow
flag is set.

A stereo conflict costs the seed only that hit, because a seed that had
borrowed one stereo hit from a neighbouring track used to take the whole
neighbouring track with it. Every hit still ends up in at most one seed, and
an axial or stereo hit that sits in two engines is caught here too.

Overflows
---------

Nothing is dropped without a count and a flag.

=======================  ==========================  ======================
Overflow                 Counted in                  Event word flag
=======================  ==========================  ======================
more than 192 hits       upstream truncation flag    input truncated
router queue full or     router drop counter         hit overflow
late
bin cell full            bin overflow counter        hit overflow
middle list full         middle overflow counter     hit overflow
steps past ``C_P``       pair overflow counter       work overflow
candidate queue full     queue overflow counter      work overflow
line work past cycle 39  line overflow counter       work overflow
more than 64 seeds in    store overflow counter      work overflow
an engine
seeds not examined by    seed overflow counter and   seed overflow
the merger               event word bits 35:28
=======================  ==========================  ======================

Each counter counts one unit: hits for the router, bin and middle list
counters, circle steps for the pair counter, candidates for the queue and line
counters, seeds for the store and seed counters. The engine reports its
counts per event together with its seeds, and each count saturates at the
largest value of its field.

An event whose data was flushed has no seeds and no lane flags. Its event
word carries only the event number and the reload and flushed bits.

Parameters
----------

=============  =========  =========  ================================================
Name           A          B          Notes
=============  =========  =========  ================================================
W              6          8          inner and outer window, cells
P              4          8          step lanes per engine
L              2          4          line units per engine
QUEUE          128        128        candidates per engine and event
STORE          64         64         seeds per engine and event
MERGE          48         48         seeds examined by the merger per event
K              2          2          slots per cell
T_R            28         96         A: 4 sigma of R; B: 15 mm impact parameter plus
                                     4 sigma
T_K or T_C     720        720        0.06 rad curvature limit plus margin
W2             480        480        7.5 cells of stereo shift
T12            40         40         0.1 m of z0 plus 3 sigma
T23            28         28         0.1 m of z0 plus 3 sigma
T_L            1000       1000       3.9 sigma of M (259 u measured)
C_R            8          1          cost weight of ``|R|``
=============  =========  =========  ================================================

The parameters were chosen with the model's efficiency runs (run record
"Coincidence engine study"). In variant A, ``L`` of 1 loses 6 points of
efficiency to line overflow, and ``MERGE`` of 64 gains 0.2 points over 48.
The earlier engine, which tested all eight side combinations of cell pairs
and ranked its seeds itself, is kept in the model as a study option for
comparison (run record "Model efficiency run").

Study options: coarser bit arrays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Study option, not a rule of the engine.** The RTL does not implement it,
and every vector and case is made with it off. The model can replace the
16 u bins of the bit arrays with 32 u bins to measure what coarser arrays
cost (run record "Lean engine rules study").

==============  ======  ======  ==============================================
Model setting   Rule    Study   Meaning
==============  ======  ======  ==============================================
``stereo_bin``  16      32      bin width of the stereo bit arrays, u
``line_dj3``    1       2       largest ``|dj3|`` searched on layer 5
``line_dj1``    2       3       largest ``|dj1|`` searched on layer 1
``axial_bin``   16      32      bin width of the axial bit arrays, u
==============  ======  ======  ==============================================

A 32 u bin is one side of a cell. Bin ``floor(x / 32)`` of cell ``rho`` is
``2*rho`` on the minus side (0 to 31 u from the cell edge) and ``2*rho + 1``
on the plus side (32 to 63 u), and the solution of a stereo bin is that of
slot 0 if it has one there, else that of slot 1. The line test then takes
``b_s = floor(Q_s / 32)``, ``j`` from ``-W2 / 32`` to ``W2 / 32`` (-15 to
15), ``dj3`` in the order 0, -1, 1, -2, 2 and ``dj1`` in the order 0, -1, 1,
-2, 2, -3, 3, and keeps the exact ``T_L``, ``T12`` and ``T23``. These ranges
cover the bounds, because ``E23`` is ``32*dj3`` plus a part from -62 to 62,
so ``|E23| <= 28`` allows ``|dj3|`` up to 2, and ``|E12| <= 40`` allows
``|dj1|`` up to 3. A circle step takes the axial bins ``2*(rho_m - W)`` to
``2*(rho_m + W) + 1`` and

::

    ceil((2*x2 - T_R - 62) / 32)  <=  i + o  <=  floor((2*x2 + T_R) / 32)

because ``x1 + x3`` lies between ``32*(i + o)`` and ``32*(i + o) + 62``.

Event schedule and fixed latency
--------------------------------

Latency is measured at the pins from the end of the last hit symbol of input
frame ``n`` (symbol 25) to the end of the last seed symbol of output frame
``n`` (also symbol 25). Output frame ``n`` starts exactly ``D = 95`` symbols
after the nominal start of input frame ``n``, so the latency is 95 symbols,
1979.2 ns, in every event and both variants. The limit is 2 us, so 20.8 ns
remain.

Both frames follow the same 29, 29, 29, 29, 28 symbol pattern, and the
transmitter starts output frame ``n`` at bit ``10 * (ceil(28.8 * n) + 95)``
after the start of slot 0. It takes ``n mod 5`` from the slot phase that the
machine domain sends with every slot marker, never from its own count, so a
reset of the transmit domain cannot shift the pattern. Frame ``n`` is placed
216 link cycles (three slots) after the marker of slot ``n``, which is where
the marker of slot ``n + 3`` arrives while the slot timing runs on. The frames
of the events in flight therefore keep their time when a machine reset or a
sync restarts the slot timing. The schedule also runs on through a transmit
reset. A frame that comes due between the reset and the first marker after
it is not sent, and from that marker on every frame goes out at its place,
so the slots in flight keep their frames even when the reset ends inside a
burst of syncs.

Core cycles (12.5 ns) are counted from the slot boundary of slot ``n``.
Input lanes may arrive up to 2 symbols after their nominal time.

==================================  ===========  ==============================
Stage                               Core cycles  At core cycle
==================================  ===========  ==============================
Receivers' read start                            18
Routing window (hits and queues)    52           22 to 74
Test phase                          40           74 to 113
Engine results (line pipeline)      11           at 124
Merge start                                      when every engine has
                                                 reported, 125 (148 at the
                                                 latest)
Merge, two seeds per cycle          at most 24   last check by 151
Record published, record valid                   152, 153
Latest record the transmitter                    154
takes
Output header needed                             160.0 (symbol 96, phase 0)
==================================  ===========  ==============================

The header of slot phase 0 is needed earliest, at core cycle 160.0, and the
transmitter needs 7 cycles from the record to the header, so it takes a
record up to core cycle 154 and the record at 153 leaves one cycle of slack.
Later phases add 0.33 cycle each.

The merge starts as soon as all four engines have reported and runs at
most ``min(24, 149 - start)`` pairs of seeds. With engines inside their 11
cycles all 24 pairs fit. Seeds that do not fit in the time left are counted
as left out and set the seed overflow flag, and an engine without a result
at core cycle 148 is merged with no seeds and sets the work overflow flag.
Its counters are not used, so its bin and middle list counts set no hit
overflow flag. An engine reports at a fixed cycle after its line stage, so
the merge starts at core cycle 125 in normal operation.
An event whose slot is cut short by a sync, or by the restart after a machine
reset, is dropped. Its counts so far stay, and its hits still queued in the
router are counted as router drops. Its output frame would overlap the frame
of the slot that follows, so it is not sent. When a restart moves the symbol
grid, a frame still being sent when the first frame of the new timing is
placed is cut off.

The RTL may move work between stages but must keep every window's length
where the model depends on it (the routing window, the router's hit times
and the test phase).

Unit interfaces
---------------

The units meet at the interfaces below. All of them run on the core clock
except where a crossing is named.

Slot marker. The machine domain sends, at every slot start, ``slot_event``
(16 bits), ``slot_phase`` (0 to 4), ``slot_tag`` (a slot count modulo 128
that sync never reloads), ``slot_buffer`` (the pre-buffer slot, section
"Spy buffer") and ``slot_reload``. The core and link domains
sample them as synchronous crossings inside PLL 1. ``slot_start`` is high in
the first machine cycle of every slot, so syncs on consecutive machine
cycles hold it high, and every one of their slots steps the tag. A slot
therefore starts where ``slot_start`` rises or, while it stays high, where
the tag steps. 128 slot starts take at least 128 machine cycles, and a slot
stays in flight for at most about 102 (from its marker to the end of its
output frame), so no two slots in flight share a tag, however long a burst
of syncs is.

``slot_buffer`` counts, modulo 16, the slots that ran their full length.
It steps at a slot start when the slot that ends there started 24 or more
machine cycles before, time in a machine reset included, and holds
otherwise. The core drops the event of a slot whose next marker comes less
than 48 core cycles after it, which is the same rule, so every kept event
has the pre-buffer slot after that of the kept event before it, and a
dropped event has the pre-buffer slot of the slot that replaces it. Like the
tag, it keeps counting through a machine reset. A sync on the edge that
ends a full slot keeps that slot.

Receivers to router. The core sequencer pulses ``rx_read_start`` with
``rx_read_tag`` (the slot tag) and ``rx_read_buffer`` (the pre-buffer slot,
for the spy writer) four cycles before window cycle 0. The receivers then present
hit ``(l, j)`` in window cycle ``5*j + (l div 5)`` as ``rx_hit_valid[l]`` with
``rx_hit_word[l]``. In window cycle 48 they present ``rx_status[l]`` (the
lane status code) with ``rx_status_valid``. When the slot timing restarts
after an event's reads have begun, the sequencer drops the event and ends
its reads with ``rx_read_stop``. If the event's routing window has started,
``route_stop`` ends it in the same cycle and the router discards the hits
still on their way to its queues. The receivers so present a hit only in a
routing window, and no hit of a dropped event reaches a bin space after the
drop.

Router to engine. One write per sense layer and cycle: ``wr_valid``,
``wr_id`` (hit ID), ``wr_cell`` (the cell's index in the layer's slice,
``rho`` minus the slice's lowest ``rho``) and ``wr_drift`` (drift time). A
pulse ``bin_open`` with ``bin_space`` (sequence count modulo 4) at core
cycle 24, when the router's own window opens two cycles behind the
receivers', clears that bin space. The sequence count steps with every
event that the next slot does not cut short, and an event that drops the
event before it takes that event's bin space, so a burst of syncs never
opens the space of an event that is still tested. ``test_start`` with
``test_space`` at core cycle 73 makes the next cycle test cycle 0.

Engine to merger. ``result_valid`` pulses at most 11 cycles after test cycle
39 (core cycle 124) with ``result_count`` (0 to 64), ``result_half``, the
bucket of every stored seed in queue order (``result_bucket``), the rank of
every stored seed among the stored seeds of its bucket in queue order, with
64 or more at a position that holds no seed of the event (``result_rank``),
the number of stored seeds in each bucket (``result_bucket_count``) and the
event's counters. They stay stable until the next ``result_valid``. In the
cycle before, the engine raises ``result_next`` with the final per-bucket
counts on ``result_next_bucket_count``, so that the merger can load its walk
state over two cycles. The seeds themselves (six hit IDs and seed word) stay in the engine's seed
store, whose two halves take alternate events, and the merger reads them
through two ports: ``seed_addr`` (half and queue order) in one cycle gives
``seed_data`` in the next.

Merger to transmitters. One record per slot: ``slot_tag``, the pre-buffer
slot (``tx_record_buffer``, for the spy writer), event word, lane
flags, seed count and 32 seed words, held stable for 40 cycles after
``tx_record_valid`` (core cycle 153). The transmit side copies it into its dual-clock buffer
and sends it in the frame of the same slot tag. A frame whose record is
missing or was flushed goes out with zero seeds and the flushed flag.
The record is written into the buffer at core cycles 154 and 155, and its
four seed groups are announced to the link side at core cycles 154 to 157. A
kept slot whose record has not come by core cycle 156 gets an empty header,
so its frame goes out flushed. The transmitter decides whether the header goes out with the record at core
cycle 157.33 for slot phase 0 and later for the other phases, so a reset that
flushes the buffer before this gives a flushed frame, and one after it finds
every seed group written and the frame is finished from the buffer. A seed
group that is not in the buffer at its turn, which this schedule rules out,
is sent under an inverted CRC so that the frame is discarded.

Clocks, crossings and resets
----------------------------

=======  =========  =================================  ===================
Clock    Frequency  Source                             Domain
=======  =========  =================================  ===================
machine  40 MHz     PLL 1 from the machine clock pins  slot timing, sync
core     80 MHz     PLL 1                              router, engines,
                                                       merger, pre-buffer
link RX  120 MHz    CLKDIVF of each side's 240 MHz     receivers (left and
                    edge clock                         right banks)
link TX  120 MHz    the right side's divider, shared   transmitters
SRAM     100 MHz    PLL 2 from the local oscillator    SRAM controller
control  50 MHz     PLL 2                              SPI, registers
=======  =========  =================================  ===================

The machine domain keeps the slot count (0 to 23 machine cycles), the slot
phase (0 to 4) and the 16-bit event number. A sync pulse marks the start of
slot 0. It sets the slot count, slot phase and event number to zero. Every
slot start sends a slot marker with the event number, slot phase and a reload
bit to the core and link domains. These crossings stay inside PLL 1 and are
timed by the routed-delay check against their edge-pair windows, 12.5 ns from
machine to core and 8.33 ns from machine to link.

The right receivers and the transmitters share one edge clock and one
divider, because the packer gives both right banks the same divider index
and the upper-left PLL reaches the right edge only through an edge clock
bridge (run record "I/O skeleton place and route"). The link TX domain keeps
its own reset. Its frame schedule has a second reset, asserted while the
machine clock is lost or the link clock starts, but not by the transmit soft
reset. After a stop of the link clock the due times of the frames in flight
are stale, so this reset clears the schedule, the events in flight get no
frame, and the first frames are those of the slots whose markers come after
it.

Each CLKDIVF halves a 240 MHz edge clock and can start on either of two edges
relative to the machine clock, 4.17 ns apart. After lock, the start sequence
stops the edge clock with ECLKSYNCB, releases the divider's reset, and starts
the edge clock again at a fixed machine-clock edge. A phase detector then
samples the divided clock and restarts the sequence until the divided clock's
rising edge coincides with the machine clock's. A link domain is held in
reset until its divider has the right phase.

Data crossings between the link and core domains use dual-clock buffers with
Gray-coded pointers. A dual-clock buffer takes the resets of both its
domains, each synchronised to the other side, clears both pointers, and
accepts nothing on either side until both sides are out of reset.

The write side of each link buffer publishes its progress as a position, the
full 7-bit slot tag and a place in the slot, so the reading side's test of
whether an entry is written reaches 64 slots either way. A receive lane's
position covers its eight hits and then its status, and the transmit writer's
its four seed groups. The buffers themselves are addressed by the tag's low
bits, four in the deskew buffers and status stores and two in the transmit
buffer, because a slot's entries are read before a later slot with the same
low bits writes its own. A slot that a sync cuts has no data and is passed
without a write: a receive lane passes it in two link cycles, with one Gray
step from its first position to its last, and the transmit writer in one
core cycle, with a second Gray count of passed slots that the link side adds
to the positions. Both counts only step forward, so the reading side never
takes an entry as written before it is, and a burst of any length is passed
before the first hit or record of the slot after it. The status of a cut slot
is never presented.

The register port in the control domain reaches the registers of the core,
link RX and SRAM domains through a request-acknowledge bridge. The control
side puts write flag, address and data on a bus shared by all domains and
steps the domain's 4-bit Gray-coded request tag in the same cycle. The
register block of that domain sees the tag change through two flip-flops,
captures the bus, which the control side holds until the access ends, and
returns the read data together with the tag as an acknowledge. The crossings
of the register port, its counters and the spy buffer, with their
synchronisers:

=================================  ==================  ==========================================
Signal                             Direction           Synchroniser
=================================  ==================  ==========================================
request tag, one per domain        control to core,    two flip-flops (``tag_sync``)
                                   link RX, SRAM
write flag, address, write data    same                captured (``request_cdc_*``) after the tag
                                                       has passed its two flip-flops
acknowledge tag                    core, link RX,      two flip-flops (``ack_tag_sync``)
                                   SRAM to control
acknowledge data                   same                captured (``ack_cdc_data``) once the
                                                       synchronised tag matches
ready and heartbeat of a block     same                two flip-flops (``ready_sync``,
                                                       ``beat_sync``)
domain resets, PLL locks,          all to control      two flip-flops (``domain_reset_sync``,
machine clock heartbeat                                ``*_lock_sync``, ``machine_beat_sync``)
soft reset requests                control to all      the domain's reset synchroniser
                                                       (``*_reset_sync``)
spy freeze                         control to SRAM     two flip-flops (``freeze_sync``)
accepts                            machine to SRAM     queue of eight slot counts, Gray pointers
                                                       through two flip-flops (``write_gray_sync``,
                                                       ``read_gray_sync``), the entry captured
                                                       (``queue_cdc_slot``) behind its pointer
slot count                         machine to SRAM     Gray code through two flip-flops
                                                       (``slot_gray_sync``)
pre-buffer slot of each slot       machine to SRAM     LUT RAM of 16 entries (``buffer_history``)
                                                       written in each slot's first machine cycle,
                                                       read behind the accept queue's pointer
accept queue resets                machine to SRAM,    two flip-flops (``sram_reset_sync``,
                                   SRAM to machine     ``machine_reset_sync``)
lane statuses of an event          core to link RX     captured (``status_cdc_flags``) after a
                                                       toggle has passed two flip-flops
                                                       (``status_toggle_sync``)
lanes aligned                      link RX to core     two flip-flops (``aligned_sync``)
flushed frames                     link TX to core     a toggle through two flip-flops
                                                       (``flushed_sync``)
spy records                        core to SRAM        dual-clock pre-buffer (``spy_buffer``); a slot
                                                       is read only after its record is finished
                                                       (section "Spy buffer")
SPI pins                           pins to control     two flip-flops (``*_sync``)
=================================  ==================  ==========================================

The bus and the acknowledge data change on the same edge as their tag and
then hold until the access ends. They are captured on the edge after the tag
has passed its two flip-flops, so their routed delay must stay below the
tag's delay plus one period of the capturing clock (8.33 ns for link RX).
The lane status flags and the accept queue's entries are captured the same
way, behind their toggle or pointer, and hold for a slot and until the entry
is taken. The crossing check holds these paths to one period of the capturing
clock, which is stricter than the rule above because the tag's own delay is
left out. The accept queue's entries and the pre-buffer slot history are
read from LUT RAM, so their delay is not in the routed report and is not
checked. A history entry is written no later than the accepts that name
its slot enter the queue, and it is rewritten at the 16th slot start after
its own. With the accept delay at most 12 that is at least four slot starts,
so at least four machine cycles, after the accept's own slot start. The tag is never reset, so
that the reset of either side cannot make a stale acknowledge look current.
While a register block is in reset it takes the current tag as already
served, so a request that reaches it then is dropped.

Crossing check
~~~~~~~~~~~~~~

The crossing check reads a routed image's net timings, which list every
register and block RAM input with each clock that reaches it, and the
netlist that was placed. Every input that is reached from a clock other than
its own must fall into one of the classes below, and anything else fails.
A report without net timings fails as well.

==============  ==============================================================
Class           Rule
==============  ==============================================================
reset           The asynchronous reset input of a reset synchroniser stage:
                two or more registers on one clock and one reset, the first
                loading the released value from a constant and each later
                one loading the stage before. Listed with its delay.
window          A pair of clocks from PLL 1 (table below). The routed delay
                of the worst path plus the setup time stays within the
                window.
synchroniser    A register whose data input comes straight from a register,
                pin or PLL lock of the other clock, whose output feeds exactly
                one register of its own clock, and whose enable and reset
                come from its own clock only.
Gray bus        Several synchronisers fed from one register. The register
                holds a Gray code, shown by its name or by a listed reason.
capture         A listed register whose enable comes from its own clock
                only. Its data arrive within one period of its clock.
pin             A listed input pin that is synchronous to the clock that
                samples it.
dual-clock RAM  Block RAM or LUT RAM written on one clock and read on
                another. Listed, because the data cross inside the memory
                and only the pointers that guard it are checked.
==============  ==============================================================

The window of a pair is the shortest time from a launch edge to the next
capture edge, with the link clocks rising on the machine clock's rising
edge as the start sequence leaves them.

===================  ===================  ===========
Launch               Capture              Window (ns)
===================  ===================  ===========
machine, rising      core, rising         12.5
core, rising         machine, rising      12.5
machine, rising      link RX or TX        8.33
machine, rising      machine, falling     12.5
machine, falling     machine, rising      12.5
core, falling        machine, rising      6.25
link RX or TX        core, falling        2.08
===================  ===================  ===========

The listed registers, Gray codes and pins are kept with their reasons in
the check's exception list (``constraints/crossing_exceptions.txt``). Output
pins and the clock controls of the link clock start-up (ECLKSYNCB stop,
CLKDIVF reset) are listed without a rule. The check does not cover clock
skew, hold, input and output pin timing, or the reasoning behind a listed
exception. The run record "Crossing check on the bring-up image" has its
result on the first routed image.

Every domain has its own reset, asserted asynchronously and released
synchronously. A reset of one domain alone does the following.

=========  ====================================================================
Domain     Effect
=========  ====================================================================
machine    Slot timing restarts at slot phase 0 and event number 0. Events in
           flight get the reload flag and keep their output time. The board
           stays out of step with the upstream transmitters until the next
           sync, so lanes show event mismatches until then. The slot timer
           acts on the reset once a register of its own has seen it, so that
           the slot tag, which the reset does not clear, changes only on a
           clock edge.
core       Router, engines, merger and pre-buffer writes are cleared. The
           deskew and transmit buffers are flushed on both sides. Output
           frames of the events in flight go out on schedule with zero seeds
           and the flushed flag, except a frame whose header has already left
           with its record, which is finished. The flushed frames are counted
           in 0x001C, and the core counters keep the counts of an event whose
           record or merge came just before the reset. Counts of the events
           that it flushes may be counted in part. Core registers read as
           refused over SPI.
link RX    The bank's receivers scan the delay and realign. Their deskew
           buffers are flushed, and their lanes are flagged missing until
           frames arrive again. A reset during the hit reads of an event
           ends them, the bank presents no status, and the core counts the
           bank's lanes as missing for that event, although the hits read
           before the reset have reached the router. An event whose hits
           have all been read gets its lane statuses from what was written
           before the reset.
link TX    The transmit buffer is flushed and the frame being sent is cut.
           The transmitters restart on the first slot marker after the
           reset, so the one or two events whose frames fall in that time
           get no frame. None goes out flushed, because a record waits in
           the buffer only about a tenth of a slot before its frame starts.
SRAM       The spy copy in progress and the accepts waiting in the queue
           are dropped, and each is counted as a refused accept (0x2003).
           The pre-buffer keeps filling.
control    The SPI port and register bridge restart. Registers in other
           domains keep their values.
=========  ====================================================================

A flushed or missing transfer is always visible in the output as a flag.
The sequence count that indexes internal buffers is cleared only by a core
reset, which also clears every buffer it indexes, so no event can be tested
on another event's hits.

Spy buffer
----------

The core writes a record of every event into a 16-event pre-buffer in eight
block RAMs, each record striped in 288-bit rows. An accept names an event a
fixed number of slots back (``accept_delay``, at most 12). Accepts go into a
queue of depth 8, and the SRAM side copies queued records in order into the
1M x 36 SRAM, 4096 records of 256 words. The copier takes three SRAM cycles
to fetch a row and one per word, so a record of ``w`` words takes at most
``w + 3 * ceil(w / 8)`` SRAM cycles, 246 for the longest record (2.46 us,
about 4.1 slots). A queued accept whose event is more than 13 slots old when
its copy would start is refused and counted, and so is an accept whose
event's slot was cut short by a sync or by the restart after a machine
reset, because that event has no record. A copy started in time ends by
about 18.1 slots after its event. The pre-buffer slot is rewritten by the
event 16 pre-buffer slots later, whose slot starts at least 16 full slots
after the event's own, from core cycle 65 of that slot, and the writer
follows the copier row by row, so the copier reads every row before it is
rewritten. The age of 13 slots is counted in slot starts, cut slots
included, so it never falls below the age in pre-buffer slots, and the
rule stays safe across bursts of syncs. There is no spacing rule between
accepts.

The record format is in the interface document (section Spy record), and
a record has at most 177 words. The copier checks the event number at the
start and the end of a copy and counts a mismatch. A
freeze register stops copying so that the crate controller can read a stable
buffer, and accepts during a freeze are counted as refused. The write pointer
and wrap count are readable.

The pre-buffer holds the record of pre-buffer slot ``i`` (``slot_buffer``,
section "Unit interfaces") in rows ``32i`` to ``32i + 31``. Only a slot that
ran its full length has a record, so consecutive records take consecutive
pre-buffer slots, and the pre-buffer holds the records of the last 16 full
slots. Word ``8r + j`` of a record lies in bits ``36j + 35``
to ``36j`` of row ``r``, and every word column ``j`` is a block RAM of its
own, 512 words of 36 bits, written on the core clock and read on the SRAM
clock. The copier reads rows ``32i`` to ``32i + 22`` and gets the data two
SRAM cycles after the row address. The front end samples ``accept_in`` in the
machine domain and carries each accept with the 8-bit slot count of its slot
through a dual-clock queue into the SRAM domain, where the accept delay is
applied. The machine side also writes the pre-buffer slot of every slot into
a history of 16 entries indexed by the low four bits of the slot count. The
SRAM side takes the named event's pre-buffer slot from it and marks the
accept as cut when the slot after the event has the same pre-buffer slot,
which means that the event's slot did not run its full length. With an accept
delay of 0 the named slot is still running and is never marked.

For example, with the accept delay at 4, an accept on the edge that starts
slot ``u`` names the event of slot ``u - 4``, whose record is in pre-buffer
slot ``b``. If 12 syncs on consecutive machine edges follow from machine
cycle 2 of slot ``u``, slot ``u`` and the next eleven are cut, and slot 0 of
the new timing takes pre-buffer slot ``b + 4``, like slot ``u``. The record
of slot ``u - 4`` is rewritten only by the slot that takes pre-buffer slot
``b + 16``, 12 full slots after the new slot 0.

Pre-buffer writer
~~~~~~~~~~~~~~~~~

The record wants the hits in hit ID order, lane by lane and without the
absent ones, while the receivers present slot ``j`` of five lanes per cycle.
The writer therefore keeps each event's hits in a hold RAM of five banks, hit
``h`` in bank ``h mod 5`` at row ``h div 5``, with room for two events. The
five hits of a receiver cycle have IDs ``40g + 8p + j`` (``p`` from 0 to 4),
which lie in banks ``(3p + j) mod 5``, all different, so they are written in
one cycle. Any five consecutive IDs also lie in five different banks, so once
the window has closed the writer reads IDs ``5k`` to ``5k + 4`` in cycle
``k`` and gets the hits already in record order. No sort is needed, and the
only data movement is to squeeze out the absent hits of each group of five
and lay the rest after the hits before them.

A pre-buffer row of 288 bits holds exactly twelve hits, so record word
``w`` (from word 5 on) takes its three 12-bit fields from hits whose record
position ``m`` has fixed values of ``m mod 12``. The writer keeps twelve hit
registers indexed by ``m mod 12``, and each column takes its word from fixed
halves of them. The lane counts (words 2 to 4) go first, as record positions
-5 to -1, so they need no path of their own. A word is written in the cycle
after its last field has arrived. The record path writes word 0 (event
number, hit count, seed count, reload and flushed bits of the event word),
word 1 (the transmit record's lane flags), the seeds and the trailer, one word
a cycle, from the transmit record. When both paths want a column in the same
cycle the record path writes and the hit path writes its word a cycle later.
This is safe because the hits that overwrite a word's hit registers are at
least eleven positions later, which is two batches of at most five.

The hit path of event ``n`` and the record path of event ``n - 2`` share the
columns. In core cycles of slot ``n``:

==================================  ==============  ==================================
Step                                Core cycles     Notes
==================================  ==============  ==================================
receivers present the hits          22 to 61        window cycles 0 to 39
hold RAM writes                     23 to 62        a cycle after the capture
lane counts into the hit registers  64              final after cycle 61
hold RAM rows read                  63 to 101       row ``k`` in cycle ``63 + k``
hits into the hit registers         66 to 104       three cycles after their row
last hit word written               105 or 106      106 when the record path takes
                                                    its column
next event's hold RAM writes        71 to 110       into the other half
record path of event ``n - 2``      59 to 104       its cycles 155 to 200
record path of event ``n``          155 to 200      word 0 in 155, word 1 in 156,
                                                    seed words from 157, trailer by
                                                    200
==================================  ==============  ==================================

A hold RAM half is read up to cycle 101 and written again by the event two
slots later from cycle 119, so two halves suffice. The reads of successive
events are 48 cycles apart and take 39. The record path reads the seeds up to
cycle 198, and the merger publishes its next record in cycle 200.

A record is therefore complete at the end of core cycle 200 of its slot,
which is cycle 8 of slot ``n + 4``. The record path finishes row ``r`` by core
cycle ``159 + 8r``, and the hit path has finished by cycle 106. With an
accept delay of 4 the accept is sampled at core cycle 192 at the earliest,
and the copier then takes at least 11 SRAM cycles (110 ns, 8.8 core cycles)
per row, so it cannot reach row ``r`` before core cycle ``192 + 8.8r``. An
accept delay below 4 would name a record that is still being written. A core
reset clears the writer, and the record of an event in flight or dropped by
a restart is never finished, so its slot keeps what was written. An event
whose frame a core reset flushes is one of these, and a transmit reset
leaves the core's record as it was, so the flushed bit is zero in every
finished record.

Variant B
---------

Variant B keeps the shell and changes only the engines. Its windows are 8
cells instead of 6 and its ``T_R`` is 96 instead of 28, so the bin sums of a
step span 13 or 14 values instead of 5 or 6. The model measures 122.4 pairs,
70.5 candidates and 20.2 seeds per engine and event against 41.5, 24.9 and
9.2 in variant A (run record "Coincidence engine study"), about three times
the load. B has 8 step lanes and 4 line units per engine against 4 and 2 in
A, and it loses 5.5% of its tracks to pair overflow and 5.7% to the
candidate queue.
