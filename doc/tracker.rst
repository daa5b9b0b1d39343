Frequency tracker
=================

The tracker (``rxeq_tracker``, instance ``u_tracker``) finds the strongest ingress tones in the pre-prediction error r and reseeds the eight predictor taps so that the predictor's response is exactly 1 at every held tone. The LMS then refines the taps. It keeps snapshots of 1,024 consecutive values of r in the history RAMs H0 and H1, searches each snapshot in two stages (32 coarse bins, then 17 fine bins around each coarse peak) and solves for the seeds jointly, in fixed point, on one shared chunked multiplier. The history holds r and not the final error e, so a tone that the predictor already cancels still shows, and the held set can be rebuilt from scratch at every analysis.

Throughout this note, ``>>`` is an arithmetic right shift (floor), sat_n(x) clips x to the n-bit two's complement range, and cycle c is the ``clk_core`` cycle whose inputs are sampled at edge c + 1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, synchronized release
   * - ``test_mode``
     - in
     - 1
     - test enable of the clock gate
   * - ``enable``
     - in
     - 1
     - ``CTRL.tracker_enable``
   * - ``threshold``
     - in
     - 16
     - ``TRACK.threshold``
   * - ``pred_freeze``
     - in
     - 1
     - ``CTRL.pred_freeze``
   * - ``r_valid``, ``r_even``, ``r_odd``
     - in
     - 1, 10, 10
     - one pair of r (earlier symbol in ``r_even``), only while adaptation runs
   * - ``reseed``
     - out
     - 1
     - one-cycle pulse, the predictor loads ``seed``
   * - ``seed[0:7]``
     - out
     - 8 x 13
     - seed taps w_0 to w_7, Q6.7
   * - ``held_count``
     - out
     - 3
     - number of held tones, 0 to 4
   * - ``held_bin[0:3]``
     - out
     - 4 x 9
     - fine bin f of each held tone in increasing order, 0 where not held
   * - ``reseed_count``
     - out
     - 8
     - reseeds since reset, saturating at 255

``held_count``, ``held_bin`` and ``reseed_count`` change only in the cycle in which ``reseed`` is high and hold until the next reseed. ``seed`` is valid while ``reseed`` is high and is stable from then until the next seed solve, which rewrites it before its own reseed (earlier still while ``pred_freeze`` holds that reseed). Reset clears every output.

Snapshots
---------

The inputs are registered first, so the pair presented in cycle c is written in cycle c + 1. A snapshot is 512 consecutive valid pairs, x[2p] = ``r_even`` and x[2p + 1] = ``r_odd`` of pair p. Word w of a history RAM holds x[4w] to x[4w + 3], each sign-extended to 12 bits, x[4w] in bits 11:0.

* A fill begins with the first valid pair while a RAM is free. H0 is taken when both are free. The RAM is chosen at the fill's first pair and kept to its end.
* A pair with ``r_valid`` low restarts the fill from its first word.
* After its 512th pair the RAM is full. The analysis engine, when idle, takes a full RAM (H0 first) in the next cycle. The fill then continues into the other RAM, which, once full, waits until the analysis frees its RAM.
* A RAM is freed when its analysis ends without a reseed.
* A reseed discards both snapshots and restarts any fill in progress from its first word. Every snapshot whose fill began before a reseed is therefore stale and is never analysed. The first fill after a reseed begins with the pair before the one whose update the reseed replaces.

Analysis
--------

Cosines and sines
~~~~~~~~~~~~~~~~~

Every product goes through one multiplier that takes operand a in 6-bit chunks, low chunk first, with the last chunk signed. Its running sum drops the six bits below each new chunk, so a product of n chunks is exactly::

    mul_n(a, b) = floor( a * b / 2^(6 (n - 1)) )

Operand b is 25 bits. The short product has three chunks (a up to 19 bits, 2^-12), the long one four (a up to 25 bits, 2^-18).

Angles are in units of 2*pi/1024. For an angle a, with M = a >> 4 and J = a mod 16, the table gives C(M) = round(65536 cos(2 pi M / 64)) (a quarter wave of 17 entries) and round(65536 cos(2 pi J / 1024)) and round(65536 sin(2 pi J / 1024)) for J = 0 to 15. Since C(M + 16) = -sin and C(M - 16) = sin, one rotation adds two short products, in Q1.16::

    cos_a = ( 8 + mul_3(C(M), cos_J) + mul_3(C(M + 16), sin_J) ) >> 4
    sin_a = ( 8 + mul_3(C(M - 16), cos_J) + mul_3(C(M), sin_J) ) >> 4

The worst error over all 1,024 angles is 1.46 LSB (2.2e-5), by the model's own report (``python3 model/tracker.py``, which gives every figure in this note that is not from a simulation).

Goertzel bins
~~~~~~~~~~~~~

A bin at angle a over a block of L samples starting at n0 runs, with c = cos_a and the states starting at 0::

    s[n] = x[n0 + n] + ( mul_3(c, s[n-1]) >> 3 ) - s[n-2]       n = 0 .. L-1, 25 bits
    re   = ( mul_3(c, s[L-2]) >> 4 ) - s[L-1]
    im   = mul_3(sin_a, s[L-2]) >> 4
    P    = mul_3(re >> h, re) + mul_3(im >> h, im)

The first line is exactly s[n-1] times 2 cos, since the floor shifts compose. P is the block's power |X|^2, scaled by 2^-(12 + h), with h = 0 in the coarse stage and h = 3 in the fine stage. The key of a bin is K = the sum of P over its blocks, 24 bits. Every value stays within its width for any r in -512 to 511 (the model asserts each one).

Coarse stage and tone pick
~~~~~~~~~~~~~~~~~~~~~~~~~~

Coarse bin b (b = 1 to 31) is at angle 16b, over 16 blocks of 64 samples, P summed over the blocks. A 1,024-point bin alone would have nulls every 2*pi/1024, and 32 such bins would miss most frequencies. The 64-point bins are 16 fine bins wide, so every frequency between 2*pi/64 and 31*2*pi/64 is within half a coarse bin of one.

With K[0] = K[32] = 0, the bins b = 1 to 31 are taken in increasing order, and b is a peak when

* K[b] > K[b-1], K[b] >= K[b+1] and K[b] > ``threshold``.

Two peaks are never neighbours, and a single tone gives exactly one peak, since the power of a rectangular window falls monotonically away from the main lobe. Peaks are appended to a list of at most four. When the list is full, its weakest entry (the later one of two equal keys) is removed and the peak appended, but only if the peak's key is strictly greater. The list stays in increasing bin order.

Fine stage
~~~~~~~~~~

Around each listed peak b the fine bins f = 16b - 8 to 16b + 8 (angle f, one block of 1,024 samples) are computed, and the fine bin with the largest key is taken, the lowest f on a tie. Since 1 <= b <= 31, f stays within 8 to 504. Clipping to 1 to 511 never acts, and a held tone is never at 0 or pi. The fine bins of two peaks never overlap, so the new held set is in increasing order.

Threshold
~~~~~~~~~

A tone of amplitude A LSB in r on a coarse bin gives K = 4 A^2, and halfway between two coarse bins about 1.7 A^2. Uniform noise of variance sigma^2 adds about sigma^2 / 4 to every key. The model gives, for A = 32 without noise, K = 4,160 on coarse bin 8 and 1,712 at 8.5.

The reset value of ``TRACK.threshold`` is 0x0500 (1,280), so a 32 LSB tone is found at any frequency, and a tone below about 18 LSB on a coarse bin, or 28 LSB halfway between bins, never.

Held set and reseed
-------------------

At the end of every analysis the new held set is the list of fine bins (0 to 4 of them). A reseed is made only when it differs from the held set in count or in any bin. A steady tone is therefore seeded once, a tone that has gone is dropped at the next analysis that misses it, and its place is free for a new one. A new empty set is also a change: it is seeded with eight zero taps.

A reseed replaces the LMS update of all eight taps in that cycle. While ``pred_freeze`` is 1 a due reseed waits, and it is made in the first cycle with ``pred_freeze`` at 0. It is never dropped. The fill goes on meanwhile, and the waiting snapshot is discarded at the reseed as usual.

Seed solve
----------

For the k held tones at omega_i = 2 pi f_i / 1024, the taps w_m must satisfy, for every i::

    sum_{m=0..7} w_m cos( omega_i (10 + m) ) = 1
    sum_{m=0..7} w_m sin( omega_i (10 + m) ) = 0

These are 2k rows a_r with targets t_r (1 for the cosine row, 0 for the sine row). The rows are taken tone by tone in increasing bin order, the cosine row of each tone first. Among all solutions we take the one of minimum norm, w = A^T (A A^T)^-1 t. It is computed by modified Gram-Schmidt on the rows, which avoids forming A A^T and squaring its condition number. Row r is projected off the earlier rows q_j, and its share t_r / |q_r|^2 * q_r is added to the taps.

Word lengths: the row elements v are 25 bits in Q3.21 (table value << 5), the target t is 25 bits in Q7.17 (1.0 is 2^17) and is kept as element 8 of the row, the sums are 32 bits, the norms N are in Q.21, the quotients alpha (Q6.18) and gamma (Q14.10) are 25 bits, and the taps W are 24 bits in Q10.13. The elements v and the sums wrap at their widths, and alpha, gamma and W saturate. For r = 0 to 2k - 1::

    v = a_r, v[8] = t_r
    for j = 0 .. r-1:
        d     = ( sum_m mul_4(q_j[m], v[m]) ) >> 3       m = 0 .. 7
        alpha = -div( d, N_j, 18 )
        v[m]  = v[m] + mul_4(alpha, q_j[m])              m = 0 .. 8
    N_r   = ( sum_m mul_4(v[m], v[m]) ) >> 3
    gamma = div( v[8], N_r, 14 )
    W[m]  = sat24( W[m] + mul_4(gamma, v[m]) )           m = 0 .. 7
    q_r = v

    div(n, D, s) = sign(n) * min( 2^24 - 1, floor( |n| * 2^s / D ) ), and 0 for D = 0
    seed_m       = sat13( (W[m] + 2^5) >> 6 )

The cosines and sines are the rotation above at angle (f_i (10 + m)) mod 1024. The division is a serial restoring divider, one quotient bit a cycle. The sign of alpha is turned so that every update adds its product.

Accuracy against a double-precision solve of the same held bins, in seed LSB (1/128), the final rounding included (model report):

.. list-table::
   :header-rows: 1

   * - Held tones
     - Median
     - 90th percentile
     - Worst
   * - one, every fine bin 8 to 504
     -
     -
     - 0.65
   * - two, 200 random sets
     - 0.49
     - 0.61
     - 2.44
   * - four, 200 random sets
     - 0.56
     - 1.17
     - 22.46
   * - 60 and 179
     -
     -
     - 0.18
   * - 60, 179, 310 and 424
     -
     -
     - 0.37

The random sets use coarse peaks at least two bins apart with seeds of at most 30 in the double-precision solve. The large worst cases are nearly singular sets, where the exact seeds are themselves close to the range limit and |q_r|^2 falls to about 1e-5, so alpha or gamma saturates. Seeds beyond -32 to +32 saturate, and the response at the tones is then no longer 1.

Schedule
--------

The engine is serial. It runs two bins (slots) at a time over the snapshot, and every phase has a fixed length. A Goertzel step is a short product of three cycles, and its result is back four cycles after the last chunk, so the two slots alternate in a loop of six cycles per sample. The solve works element by element, 12 cycles each, with the rows kept in the analysed RAM. An element's new value is taken into the sum register first and written to the RAM in the last cycle of the element.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - setup
     - 48
     - cosine and sine of both slots
   * - loop
     - 384 (coarse block), 6,144 (fine)
     - one Goertzel step of each slot per sample
   * - epilogue
     - 27
     - re, im and P of both slots
   * - evaluate
     - 16
     - peak tests and list (coarse) on one comparator, best fine bin (fine) on a comparator for each slot
   * - decide
     - 2
     - compare with the held set
   * - generate
     - 108
     - one row of A and its target
   * - dot, divide, update
     - 96, 30, 108
     - projection off one earlier row
   * - norm, divide, accumulate
     - 96, 30, 96
     - share of the row in the taps
   * - final
     - 96
     - rounding into ``seed``

A coarse pass (two bins, 16 blocks) takes 48 + 16 x 411 + 16 = 6,640 cycles, and 16 passes cover bins 1 to 32 (the key of bin 32 is taken as 0). A fine pass takes 6,235 cycles, and k peaks need ceil(17k / 2) passes. The analysis of a snapshot with k coarse peaks takes A(k) = 106,240 + 6,235 ceil(17k / 2) + 2 cycles, and the solve of k held tones (R = 2k rows) S(k) = 330R + 234R(R - 1)/2 + 96.

.. list-table::
   :header-rows: 1

   * - Tones k
     - Analysis A(k)
     - Solve S(k)
   * - 0
     - 106,242
     - 96
   * - 1
     - 162,357
     - 990
   * - 2
     - 212,237
     - 2,820
   * - 3
     - 268,352
     - 5,586
   * - 4
     - 318,232
     - 9,288

An analysis begins in the cycle after its RAM becomes full, or after the previous analysis frees the other RAM. Without a reseed it ends A(k) cycles later and frees its RAM. With one, the solve follows, and ``reseed`` is high S(k) + 2 cycles after the last cycle of the analysis, or later while ``pred_freeze`` is 1. During the solve the analysed RAM holds the projected rows (word 16j + m, m = 0 to 8, and the norm at 16j + 9) and the taps (words 128 to 135).

Disable and reset
-----------------

While ``enable`` is 0 the tracker's clock is gated. Nothing is filled or analysed, an analysis or a waiting reseed in progress is dropped, and the held set, the seeds and ``reseed_count`` are kept. The first cycle with ``enable`` at 1 restarts the tracker: both RAMs are free and a fresh fill begins with the pair of that cycle. The reseed pulse is formed on the ungated clock, so it lasts exactly one cycle even when the tracker is disabled right after it. ``rst_n`` clears everything, including the held set.

Figures for the top-level testbench
-----------------------------------

* Time to the first reseed, from the first pair of the fill that the enable starts (the pair of the enable's cycle, or the first valid pair after it), for k tones present from the start, no gaps and no freeze: 515 + A(k) + S(k) cycles (163,862 for one tone, 328,035 for four, from the unit simulation).
* A tone that appears later is seeded after one to about three analyses, because a full snapshot waits for the running analysis. The bound is about 3 A(4) + S(4) + 1,030 cycles (about 965,000 cycles, 6.4 ms). In the fifth-tone case below the new tone was seeded 261,896 cycles after it appeared.
* Response right after a reseed, |1 - H(omega)| with H(omega) = sum_m (seed_m / 128) e^(-j omega (10 + m)), at the tone itself (model report). The residual of the tone in e is |1 - H| times its amplitude, before the LMS acts. The floor of r / 16 adds a noise of about 4.6 sqrt(sum (seed_m/128)^2) LSB rms.

.. list-table::
   :header-rows: 1

   * - Tones
     - Held bins
     - 20 log10 |1 - H| at each tone (dB)
     - Added noise (LSB rms)
   * - fine bin 100
     - 100
     - -43.1
     - 2.2
   * - half a fine bin off (100.5)
     - 100
     - -26.9
     - 2.2
   * - 11.719 MHz (fine bin 40.0)
     - 40
     - -41.7
     - 1.9
   * - 0.37 and 1.1 rad/symbol
     - 60, 179
     - -31.4, -31.8
     - 3.6
   * - 0.37, 1.1, 1.9 and 2.6 rad/symbol
     - 60, 179, 310, 424
     - -28.7, -32.1, -29.4, -32.2
     - 4.5

A bench assertion on a tone's fall after a reseed should allow the half-bin case, -26.9 dB, plus the noise above.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``rxeq_tracker``
     - input registers, fills, RAM ports and read-data registers, held set, clock gate, reseed pulse
   * - ``rxeq_tracker_engine``
     - phase sequencer, two Goertzel slots, chunked multiplier, divider, tone pick, seed solve
   * - ``rxeq_tracker_table``
     - quarter-wave and fine-step tables

The multiplier takes one chunk a cycle. Operand a is loaded into a shift register that drops six bits a cycle, and operand b is held. A chunk of 7 bits is multiplied by b as four radix-4 Booth rows, which three rows of carry-save adders reduce to a sum and a carry word; both are registered (33 bits each, so that their sum modulo 2^33 is the product sign-extended), and the accumulator adds them to its own value shifted down by six through one more carry-save row (33 bits). The product has no carry-propagate adder of its own: with one, it missed setup at slow by 0.278 ns after routing (run 38). The accumulator adds its lower 17 bits and its upper 16 bits apart and keeps the carry out of bit 16 in a flip-flop. An incrementer on the upper half adds that carry wherever the accumulator is read, so no carry chain of the multiplier is longer than 17 bits. The Booth controls of each chunk are decoded a cycle ahead from the operand's next value and registered. The result of an operation issued in cycle t is ready in cycle t + n + 2 for n chunks. The Goertzel states, the powers and the sums each have their own adder:

* The state adder adds the product to the difference of the sample and the older state, which is registered a cycle earlier while both are stable, so it has two operands and no slot select.
* The power adder is 24 bits wide.
* The sum register keeps its carry out of bit 16 like the accumulator. The next add takes that carry in at bit 17, and a cycle without an add resolves it. The readers one cycle after an add (rotation, tap saturation, RAM write data) go through an incrementer, and the divider reads the sum without it, since its last add is at least two cycles back.

In the solve, the sum adder only loads the sum register, and the RAM write data is taken from the sum register, through the tap saturation, a cycle later. The sequencer decodes its next phase and step into one-hot registers and the current slot into a register, so that every datapath select comes straight from a flip-flop. The slot register has two more copies, one for the power adder and one for the key tests, and the read data multiplexer of the two RAMs has four copies of its select, one for each quarter of the word. The state adder's choice between the accumulator and the half result has a register of its own, decoded from the next state like the phase flags. The copies carry a ``keep`` attribute, because synthesis would otherwise merge them into one flip-flop. The divider keeps its divisor in operand b, and the numerator's low bits shift out of the register that the quotient shifts into. Its overflow test compares the loaded remainder with the divisor in the first divide step. A single comparator makes every coarse key test of the evaluate phase in turn. The fine test compares each slot's power with the best key on a comparator of its own and picks the result by the key slot, so that the load enable of ``best_key`` and ``result_bin`` follows two register-fed comparators and no operand select (run 41's worst paths ran from the step counter through the shared comparator's operand select). The solve keeps its rows, norms and taps in the analysed RAM, which the snapshot no longer needs. The RAM read data is registered in the tracker with no logic in front of the register.

Synthesis of the tracker alone with yosys on the kit's slow library (``synth``, ``abc`` in area mode, history RAMs and clock gate as black boxes, run in ``build/timing_tracker``) gives 7,632 cells, 1,244 of them flip-flops. The same script gives 7,507 cells (1,214 flip-flops) for the RTL before the split carries, the state offset and the copies, and the earlier count of that RTL in ``build/tracker3`` was 7,437. This is over the plan of 4,500 cells and over 5,000. The earlier design was 13,512 cells, and 7,223 before the timing changes below.

Timing has been checked with the flow's own synthesis (ORFS ``synth`` with ``ABC_AREA`` = 1, flat, a 6.667 ns clock with 0.2 ns uncertainty, inputs and outputs at 1 ns, the history RAM macro's own timing model, run in ``build/tracker3``), then OpenSTA at the slow corner with a late derate of 5 %, before placement. The flow's netlist has 10,100 instances (985 of them buffers that ``abc`` adds for fanout). These are estimates without wires.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Worst register-to-register slack
     - Limiting path
   * - before the changes
     - 0.000 ns
     - phase and step decode, high-fanout selects, evaluate comparator
   * - registered one-hot decode, solve writes from the sum register
     - +0.434 ns
     - multiplier accumulator, Booth product
   * - Booth controls registered (current RTL)
     - +0.431 ns
     - multiplier accumulator (33-bit ripple, 5.8 ns)

The history RAM's read data into its register has +0.74 ns, the divider +1.08 ns, the Goertzel state adder +1.16 ns and the Booth product +0.81 ns. The 33-bit accumulator is mapped as one ripple chain in area mode, and an explicit carry select around its two halves was folded back into a ripple by ``abc``.

After placement of the whole block and timing repair with ideal clocks, the tracker had the worst paths of the block, into the sum and power registers through the 33-bit adder and the slot select. The split carries of the accumulator and the sum, the separate power adder, the state offset, the copies of the slot and read select registers and the later overflow test were made for these paths. The table gives the worst slack of the tracker's endpoint groups at the slow corner after ``place_repair`` (run in ``build/timing_tracker``). The run before the changes had plain flip-flops and the other units' RTL of its day, and the run after them has scan flip-flops, whose setup time is about 0.16 ns longer, and the other units' RTL of its day. The same die was used.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before (ns)
     - After (ns)
   * - sum
     - -2.27
     - -0.02
   * - power
     - -1.80
     - +0.03
   * - result_bin, best_key
     - -1.30
     - -0.02
   * - quotient_overflow
     - -1.09
     - above +0.5
   * - state1
     - -1.06
     - -0.77
   * - accumulator
     - -0.41
     - +0.01
   * - remainder (divider)
     - +0.02
     - -1.51
   * - state_offset
     - (new)
     - -1.11
   * - product (Booth rows)
     - -0.02
     - -0.50
   * - worst of the block
     - -2.27
     - -1.51

The worst slack of -0.33 ns for the block is not met. The three worst paths after the changes are carried mostly by chains of single buffers that the repair inserted (45 of 57 stages into ``remainder``, 34 of 54 into ``state1``) and that detailed placement then stretched, since the repair itself ended at -0.45 ns. Their logic alone is well inside the cycle, but this was not checked by a run without those chains.

Verification
------------

The bit-true model is ``model/tracker.py``. Its ``Tracker`` class runs cycle by cycle at the ports, with the schedule above, and the unit testbench (``tests/tracker/run.sh``) compares every reseed of the RTL, with its cycle, held bins, count, seeds and ``reseed_count``, against the model. The cases in ``tests/cases/tracker_*.txt`` describe each r stream as an integer recipe (tones from a 4,096-entry cosine table, uniform noise from a 32-bit xorshift generator, gaps, freezes, disables), which the testbench and the model expand in the same way. ``tests/tracker/gen_cases.py`` writes them and the expected files. For the two tie cases it bisects the step of one noise-free tone until the model gives two exactly equal coarse keys.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
     - Reseeds
   * - ``fine_bin``
     - a tone on fine bin 100
     - 1 (bin 100)
   * - ``between_bins``
     - 11.719 MHz, halfway between coarse bins 2 and 3 and on a null of a 32-bin 1,024-point search
     - 1 (bin 40)
   * - ``two_tones``
     - 0.37 and 1.1 rad/symbol
     - 1 (60, 179)
   * - ``four_tones``
     - four tones
     - 1 (60, 179, 310, 424)
   * - ``five_tones``
     - five tones above the threshold and one below, the weakest coarse peak leaves a full list
     - 1 (49, 244, 342, 440)
   * - ``fifth_tone``
     - the four tones stop and a fifth appears
     - 2, the second with bin 122 alone
   * - ``saturated``
     - three tones on fine bins 48, 80 and 112, whose exact seeds reach 58
     - 1, with saturated seeds
   * - ``tone_stops``
     - the only held tone stops
     - 2, the second to an empty set with zero seeds
   * - ``steady``
     - a steady tone over four analyses, a gap in the first fill, the reseed held by a freeze
     - exactly 1, at the end of the freeze
   * - ``stale``
     - the tone changes during the first analysis, the waiting snapshot is discarded
     - 2, the second one fill later than without the discard
   * - ``disable``
     - disabled in the middle of the first analysis
     - 1, after a fresh fill
   * - ``equal_neighbours``
     - a tone between coarse bins 5 and 6 whose keys are exactly equal, so bin 5 is the peak
     - 1 (bin 88)
   * - ``equal_weakest``
     - five peaks, the two weakest (bins 9 and 14) exactly equal, the later one is dropped
     - 1 (64, 144, 304, 384)

All thirteen cases pass (regenerated for the 12-cycle solve element). The split carries, the state offset and the copies change neither the schedule nor the arithmetic, so the model is unchanged, and the cases regenerated after them are identical. The runner was seen to fail on a copy of the expected files with a reseed one cycle late in one case. The divider has no check of its own any more, only through the cases.

The two tie rules (K[b] >= K[b+1] made strict, and the later of two equal weakest entries made the earlier) were mutated in the RTL, and each mutant fails its tie case (``equal_neighbours`` and ``equal_weakest``) and passes the other.

Not covered by the unit testbench: a threshold change during an analysis, ``test_mode`` and an ``rst_n`` in the middle of an analysis. Whether any case saturates alpha, gamma or the taps W in the solve was not checked. The held outputs are compared only at reseeds.
