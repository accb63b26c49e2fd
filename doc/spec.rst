Daegu-PSU specification
=======================

Daegu-PSU selects the uplink non-codebook precoder for one 100 MHz carrier.
It receives sounding channel estimates on a 256-bit AXI4-Stream, refines
each UE's four-dimensional signal subspace by one step of subspace
iteration per sounding, chooses the rank with the best post-MMSE capacity
and the SRS resources with the most energy in that subspace, and reports
the choice on a 64-bit AXI4-Stream. A 520-bit antenna-data bus passes
through the block in exactly two cycles. The block is one flat level in
ASAP7 at 1228.8 MHz with 24 single-port SRAM macros.

This document is the plan made precise. Every rounding, width and order
that decides a result bit is given here, and the reference model in
``model/`` follows it bit for bit. Port timing, reset behaviour and
register maps that a user sees are collected in the interface
specification (Daegu-PSU interface specification). The floorplan and the
clocking are in the physical plan (Daegu-PSU floorplan and clocking).

This text describes release 1.2. It differs from release 1.1 only in the
per-UE rank cap (section Configuration packets and section Capacity),
which release 1.2 adds to the release 1.1 RTL as an engineering change on
the release 1.1 layout. The change is a patch in ``eco/`` that the build
applies to a copy of ``rtl/``, ``model/`` and ``tb/``. Those folders and the
layout scripts stay as released, so that the build still gives release 1.1.

Sizes
-----

========================  ===========================================
Item                      Value
========================  ===========================================
Core clock ``clk``        1228.8 MHz (813.8 ps), ten times 122.88 Msps
TAP clock ``tck``         50 MHz, asynchronous to ``clk``
Lanes (``LANES``)         2 (2 to 5 accepted)
UEs tracked               32
Beams, ports, groups      32 beams, 4 ports, 64 groups of 4 PRBs
Soundings in flight       two pages in the corner-turn buffer
Cycles per sounding       24,576 / LANES (12,288 at 2 lanes, 10.0 us)
Outline                   365.58 x 182.79 um (66,824 um2), frozen
========================  ===========================================

Channel input
-------------

A packet on the channel stream is either a sounding or a configuration
packet. ``ch_tuser`` is sampled on the first beat of a packet and is taken
as constant over the packet: bit 0 is the kind (0 sounding,
1 configuration), bits 5:1 are the UE index and bits 7:6 are ignored.

Sounding packets
~~~~~~~~~~~~~~~~

A sounding is 1024 beats. Each beat holds eight samples, sample ``s`` in
bits ``[32s+31:32s]``, with the in-phase part (I) in the low 16 bits and the
quadrature part (Q) in the high 16 bits, both two's complement with 15
fraction bits. The order is beam-major: beat ``n`` holds beam ``b = n div 32``
and, with ``k = n mod 32``, group ``2k`` in samples 0 to 3 and group ``2k+1``
in samples 4 to 7, sample ``s`` being port ``s mod 4``.

A sounding is complete when TLAST arrives exactly on beat 1023. A sounding
whose TLAST comes early ends there; one without TLAST on beat 1023 ends at
beat 1023, and the beats after it are accepted and dropped up to and
including the next TLAST. Either way the sounding is malformed: it is
discarded without reaching the lanes, and it still produces a result record
with its error flag set, in its place in the record order.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet takes effect when its first beat is accepted. Beats
after the first are accepted and dropped up to TLAST.

===========  =====================================================
Bits         Meaning
===========  =====================================================
31:0         noise variance ``sigma2`` of the UE, unsigned, in the
             units of the Gram matrix (below); 0 is taken as 1
32           basis reset: the UE's next sounding starts from the
             identity basis
34:33        rank cap code of the UE: 0 for no cap (ranks 1 to 4),
             1, 2 or 3 to cap the rank at that value (release 1.2)
255:35       ignored
===========  =====================================================

Stream order
~~~~~~~~~~~~

Every UE has a noise variance (``0x0001_0000`` after ``rst_n``), a rank
cap code (0 after ``rst_n``) and a valid-basis flag (clear after
``rst_n``). Every configuration packet writes the noise variance and the
rank cap code. A complete sounding takes a snapshot of its UE's noise
variance, of its rank cap code and of ``use_identity = not valid`` when its
last beat is accepted, and the snapshot sets the UE's valid flag.
A basis-reset configuration clears the flag. A write-back never changes it.
Configuration therefore acts in stream order: a configuration accepted
after a sounding's last beat changes nothing for that sounding, even while
it waits for a lane. A malformed sounding takes no snapshot.

Corner-turn buffer
------------------

The buffer has two pages of eight macros. Macro ``m`` of a page holds the
groups with ``g mod 8 = m``, at address ``(g div 8) * 32 + b``; a word is one
beam of one group, port ``p`` in bits ``[32p+31:32p]`` with the sample
layout of the stream. A beat's two groups go to macros ``2j`` and ``2j+1``
with ``j = k mod 4``, both at address ``(k div 4) * 32 + b``.

A page is taken when a sounding's first beat is accepted and must then be
free. It is released when the lanes have issued its last read, or, when
the sounding turns out malformed, at the end of the cycle after the beat
that ends it. ``ch_tready`` is low at the start of any packet while no page
is free or the sounding queue (four entries) is full. The Daegu-PSU
interface specification, section Streams, gives the cycle in which it rises.

Lane arithmetic
---------------

Soundings are cut into groups, numbered continuously across soundings.
Lanes work in lockstep batches: lane ``l`` takes the ``l``-th group of a
batch. A batch is started every 384 cycles while groups are ready. When a
batch is formed and the next sounding cannot start (it is not loaded, or its
result record has no room), the lanes left over run idle in that batch, and
the next sounding starts at lane 0 of a later batch. At 2 lanes a sounding
fills 32 batches exactly.

Gram matrix
~~~~~~~~~~~

With ``h[b][p]`` the sample of beam ``b`` and port ``p`` of one group, as
integers, the lane accumulates for ``p <= q``::

    G[p][q].re = sum over b of ( hI[b][p]*hI[b][q] + hQ[b][p]*hQ[b][q] )
    G[p][q].im = sum over b of ( hI[b][p]*hQ[b][q] - hQ[b][p]*hI[b][q] )

which is ``sum conj(h_p) h_q``, exactly, in 40-bit two's complement
accumulators. ``G[q][p]`` is the conjugate of ``G[p][q]``, and the diagonal
is real.

Normalization
~~~~~~~~~~~~~

The shift is taken from the diagonal alone. With ``D = max over p of
G[p][p]``, ``sh = msb(D) - 14`` where ``msb(D)`` is the index of the highest
set bit, and ``sh = 0`` when ``D = 0``, so ``sh`` lies in -14 to 22. Every
real and imaginary part is shifted to 16 bits: ``Gn = G >>> sh`` for
``sh >= 0`` (arithmetic shift, rounding toward minus infinity) and
``Gn = G << -sh`` otherwise. The diagonal of ``Gn`` then lies in
``[2^14, 2^15)`` unless it is zero, and no part overflows 16 bits because
``|G[p][q]| <= D``. ``Gn`` is read as Q15. ``sh`` is the group's exponent.

Basis and interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The basis store keeps 16 anchors ``A[0..15]`` for each UE, each a 4x4
complex matrix of 16-bit Q15 entries. Group ``g`` uses, entry by entry and
for I and Q separately::

    a = g div 4,  f = g mod 4            for g < 60
    a = 15,       f = 0                  for g >= 60
    B = ( (4 - f) * A[a] + f * A[a+1] + 2 ) >>> 2

A sounding with ``use_identity`` set reads no anchors: every group uses
``B`` with 32767 on the diagonal and 0 elsewhere.

Product
~~~~~~~

``P = Gn * B`` is formed exactly from 16x16 products and rounded once::

    P[i][k] = sat18( ( sum over j of Gn[i][j] * B[j][k] + 2^14 ) >>> 15 )

per real and imaginary part, where ``Gn[i][j]`` for ``i > j`` is the
conjugate of the stored ``Gn[j][i]``. Note that the conjugate of an
imaginary part of -32768 is +32768, which 16 bits cannot hold: the product
takes it exactly, for example by subtracting the product with the stored
value. ``P`` is Q15 with two more integer
bits (18 bits), and ``sat18`` clamps to -131072 to 131071.

QR by CORDIC
~~~~~~~~~~~~

The QR works on 22-bit two's complement words with 17 fraction bits (Q17).
``P`` enters as ``M = P << 2``. ``U`` starts as the identity
(``U[i][i] = 2^17``).

*Vectoring* of a pair ``(x, y)`` returns a magnitude and a direction record:
if ``x < 0`` both are negated and the record's flip bit is set; then for
``i = 0 .. 15``, if ``y >= 0``: ``x, y = x + (y >>> i), y - (x >>> i)`` with
direction bit 1, else ``x, y = x - (y >>> i), y + (x >>> i)`` with direction
bit 0. The magnitude is the final ``x``.

*Replay* applies a direction record to another pair ``(u, v)``: the same
flip, then the same 16 steps with the recorded directions in place of the
sign of ``v``.

*Compensation* removes the CORDIC gain from every vectoring magnitude and
every replayed component: ``c(v) = (v * 39797 + 2^15) >>> 16``
(39797 = round(2^16 / 1.6467602581)).

The QR then runs, for ``j = 0 .. 3``:

1. Phase step, for each row ``i = j .. 3``: vector
   ``(M[i][j].re, M[i][j].im)``; ``M[i][j]`` becomes ``(c(magnitude), 0)``;
   replay on ``(re, im)`` of ``M[i][c]`` for every ``c > j`` and of
   ``U[i][c]`` for every ``c``, each component compensated.
2. Givens step, for ``i = j+1 .. 3`` in that order: vector
   ``(M[j][j].re, M[i][j].re)``; ``M[j][j]`` becomes ``(c(magnitude), 0)``
   and ``M[i][j]`` becomes 0; replay on the pairs ``(M[j][c].re, M[i][c].re)``
   and ``(M[j][c].im, M[i][c].im)`` for every ``c > j``, and alike on rows
   ``j`` and ``i`` of ``U`` for every ``c``, each component compensated.

The steps on one word follow this order exactly; steps on different words
may overlap in time in any way. The results are:

* ``r[k] = M[k][k].re`` for ``k = 0 .. 3``, 20-bit unsigned (clamped at
  ``2^20 - 1``; it is never negative), the eigenvalue estimates in Q17;
* ``Q[p][k] = conj(U[k][p])``, rounded to Q15 as
  ``sat16((u + 2) >>> 2)`` per part, the new basis. The imaginary part is
  negated before it is rounded: ``sat16((-U.im + 2) >>> 2)``.

No 22-bit word overflows: every column norm stays below 4, which the CORDIC
gain takes to about 2^20.7 at most.

The eigenvalue of group ``g`` in Gram units is ``r[k] * 2^(sh - 2)``.

Pivot latency
~~~~~~~~~~~~~

Each updated pivot ``M[j][j]`` must be back at the vectoring engine's input
within 19 cycles of the vectoring that produced it, so that a group's QR
ends within 384 cycles and hides behind the next group's Gram.

Write-back and phase alignment
------------------------------

After the QR of group ``4a`` (``a = 0 .. 15``), its ``Q`` is written back as
the UE's new ``A[a]``. For ``a >= 1`` each column ``k`` of ``Q`` is first
turned so that its inner product with column ``k`` of the new ``A[a-1]``
(as written) is real and not negative. Without this, the arbitrary sign that
the QR leaves on each column differs between neighbouring anchors, and the
interpolation in the next sounding can cancel the dominant column. With
``V`` the new ``A[a-1]``::

    c.re = ( sum over p of VI[p][k]*QI[p][k] + VQ[p][k]*QQ[p][k] ) >>> 15
    c.im = ( sum over p of VI[p][k]*QQ[p][k] - VQ[p][k]*QI[p][k] ) >>> 15

If ``c`` is zero the column is written unchanged. Otherwise ``(c.re, c.im)``
is vectored, and each entry of the column is replayed as
``(QI << 2, QQ << 2)``, compensated and rounded to Q15 with
``sat16((u + 2) >>> 2)``. ``A[0]`` is written as the QR gives it.

A batch reads every anchor that it needs before any write-back of the
previous batch, so every group of a sounding interpolates the anchors of the
UE's previous complete sounding.

Selection
---------

Capacity
~~~~~~~~

Within each group the four ``r[k]`` are sorted in descending order; equal
values keep their index order. With ``r(i)`` the ``i``-th largest and
``X(i, n) = n * sigma2 * 2^16 + r(i) * 2^(sh + 14)`` (an unsigned integer of
at most 57 bits), the capacity of rank ``n = 1 .. 4`` is::

    C[n] = sum over groups of ( sum over i < n of L(X(i, n)) )
           - 64 * n * L(n * sigma2 * 2^16)

This is the sum of ``log2(1 + lambda_i / (n * sigma2))`` over the groups,
with equal power on each layer, in units of 2^-10 bit. ``L`` is the
project's base-2 logarithm with 10 fraction bits: for ``X >= 1``, with
``e = msb(X)`` and ``m`` the 8 bits that follow the leading one (zeros
beyond the end of ``X``)::

    L(X) = 1024 * e + T[m],   T[m] = round(1024 * log2(1 + m / 256))

``T`` rises from 0 to 1021, so ``L`` never falls as ``X`` rises, and every
``C[n]`` is a non-negative number below ``2^24``. With ``cap`` the
sounding's rank cap (its snapshot's code, or 4 for code 0), the rank is the
``n`` from 1 to ``cap`` with the largest ``C[n]``; a tie goes to the lower
rank. All four ``C[n]`` are computed and reported whatever the cap.

SRS resources
~~~~~~~~~~~~~

For each group, sorted layer ``i`` (original column ``k``) and port ``p``::

    q2    = ( QI[p][k]^2 + QQ[p][k]^2 ) >>> 15
    t     = ( r[k] * q2 * 2^(sh + 14) ) >>> 30
    e[p][i] += t                              (48 bits, over the groups)

``Q`` here is the QR's own result, before the phase alignment of a
write-back, which changes no ``q2``. The energy of port ``p`` in the chosen subspace of rank ``n`` is
``E[p] = sum over i < n of e[p][i]``. The SRS resource mask has the ``n``
ports with the largest ``E[p]`` set; a tie goes to the lower port.

Result record
-------------

Each sounding, malformed or not, gives one record of three beats on
``res_tdata``, in the order in which the soundings' last beats were
accepted. TLAST is set on the third beat.

====  =======  ==============================================
Beat  Bits     Field
====  =======  ==============================================
0     4:0      UE index
0     10:8     rank, 1 to 4 (0 for a malformed sounding)
0     15:12    SRS resource mask, bit ``p`` for port ``p``
0     16       error: the sounding was malformed
0     17       identity: the sounding used the identity basis
1     31:0     ``C[1]``
1     63:32    ``C[2]``
2     31:0     ``C[3]``
2     63:32    ``C[4]``
====  =======  ==============================================

All other bits are zero. A malformed sounding's record has only the UE index
and the error flag set.

A sounding's first group starts only when the result buffer has room for its
record, so back-pressure on ``res_tready`` stops whole soundings and never
stalls a lane within a group.

Throughput
----------

With every lane busy, one record leaves every 24,576 / LANES cycles. The
free page loads at one beat a cycle, so a sounding's 1024 beats are in well
before the lanes need them.

Pass-through bus
----------------

``ant_out_data``, ``ant_out_valid`` and ``ant_out_side`` equal
``ant_in_data``, ``ant_in_valid`` and ``ant_in_side`` of exactly two
``clk`` cycles earlier, in every mode and state, resets and MBIST included.
The stages have no reset.

Resets
------

``rst_n`` resets the core and ``trst_n`` the TAP; each is described with
its minimum length, its effect on the other domain, and the behaviour at the
ports during and after it in the interface specification.

RTL freeze
----------

The RTL is frozen at ``LANES`` = 2, and with it the outline of 365.58 x
182.79 um (66,824 um2), which puts the final layout of run 25 (release 1.0)
at 62.6% of the area free of macros and halos. The derivation of the outline is in the physical plan
(Daegu-PSU floorplan and clocking, Outline). The RTL was first frozen at 4
lanes. It changed once after that freeze, for two reasons from reports: the
lane count, set to 2 by the size rule once the throughput goal was corrected
to 12,288 cycles, and the core reset of the reset synchronizer, which the
crossing check of the mbist mode showed reaching every core register past
the synchronizer. From this freeze on, an RTL change needs a reason from a
report, a review or a failing test, and is made as an ECO on the frozen
design.
