Wharfe-RXEQ plan
================

Wharfe-RXEQ is the receive equalizer and interference canceller of a coax camera deserializer, in IHP SG13G2. It captures an 8-bit ADC over a source-synchronous DDR interface, equalizes precoded PAM4 at 300 MBd, cancels the echo of the 18.75 MBd back channel and the radio ingress tones, and hands two decisions per 150 MHz cycle to the deframer. The block has six SRAM macros and 44,812 placed cells with ``FFE_TAPS`` at 6 (run 74), against the 32,000 first planned, and is implemented flat as one level, ``wharfe_rxeq``, which is also the top module. Ports and registers are in :doc:`interface`. The frequency tracker has its own note, :doc:`tracker`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Function
     - Planned cells
   * - capture
     - ``u_capture``
     - ``adc_fclk``
     - 18 capture flops (9 lanes, both edges), pairing
     - 300
   * - FIFO
     - ``u_fifo``
     - both
     - 8 entries of 18 bits in flops, Gray pointers, two-flop synchronizers
     - 600
   * - sequencer
     - ``u_seq``
     - ``clk_core``
     - start sequence, restart, warm-up count
     - 200
   * - FFE
     - ``u_ffe``
     - ``clk_core``
     - 2-parallel adaptive feed-forward equalizer, delayed LMS
     - 12,500 (8 taps)
   * - echo canceller
     - ``u_echo``
     - ``clk_core``
     - four grouped-coefficient tables in the echo RAMs, pair sums, entry update, clear
     - 4,000
   * - slicer
     - ``u_slicer``
     - ``clk_core``
     - subtract, modulo wrap, slice, error, in one cycle
     - 300
   * - predictor
     - ``u_pred``
     - ``clk_core``
     - 8-tap LMS ingress predictor, transposed form
     - 6,500
   * - tracker
     - ``u_tracker``
     - ``clk_core``
     - error history in the history RAMs, tone search, joint seed solve
     - 4,500
   * - register file
     - ``u_ahb``, ``u_regs``
     - ``hclk``, ``clk_core``
     - AHB-Lite slave, handshake crossing, control registers in the core
     - 2,000
   * - decision output
     - ``u_dec``
     - ``clk_core``
     - output registers by the east edge
     - 20

The FFE length ``FFE_TAPS`` sets the block's size, at about 1,250 cells a tap in the first plan. It is planned at 8 and may be set from 6 to 10, with the same throughput. It is set on the placed cell count of the trial run, to the value that comes nearest 32,000 cells. The trial put the FFE at about 1,660 cells a tap and the whole block well above plan, so ``FFE_TAPS`` is 6, its lowest accepted value.

Size
~~~~

The measured size replaces the planned one. Synthesized cells are Yosys' count of each unit in run 30, and placed cells are counted by ``make buffer-report`` in run 74's final database (runs/report_run74.txt; run 64, release 1.2, in runs/report_run64.txt), without filler cells (the kit has no tap cells). The FFE's plan at 6 taps is its 12,500 cells at 8 taps less two taps of 1,250.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized (run 30)
     - Placed (run 74)
   * - capture
     - 300
     - 21
     - 45
   * - FIFO
     - 600
     - 932
     - 922
   * - sequencer
     - 200
     - 133
     - 131
   * - FFE (6 taps)
     - 10,000
     - 13,299
     - 13,280
   * - echo canceller
     - 4,000
     - 3,088
     - 3,481
   * - slicer
     - 300
     - 421
     - 435
   * - predictor
     - 6,500
     - 11,860
     - 12,196
   * - tracker
     - 4,500
     - 10,431
     - 11,013
   * - register file
     - 2,000
     - 1,064
     - 1,120
   * - decision output
     - 20
     - 13
     - 14
   * - top level
     - 
     - 48
     - 2,175
   * - total
     - 28,420
     - 41,310
     - 44,812

Between synthesis and the final database of run 74, the floorplan removes Yosys' buffers and 1,155 inverters on flop outputs, whose flops take the scan flop with ``Q_N``, and the flow adds 3,516 repair buffers, 352 tie cells (eight pins at most to a cell), 2,753 clock tree, reset tree, scan enable tree and scan chain cells and 36 antenna diodes. The kit has neither a flip-flop with a load enable nor one without a reset, so every enabled register bit takes a multiplexer, and every register without a reset takes a flip-flop whose reset input is tied high. Liberty limits every net to a fanout of 8, so any wider net is given a buffer tree.

Release 1.2 (run 64) had 48,020 placed cells. The reasons for each unit's overrun below are run 30's and still hold. The units' counts have fallen since by the shared ties (the echo canceller's 1,016 ties became 321, the tracker's 517 became 6), the hold delay cells that the SRAMs' own clock legs made unnecessary, and the inverters replaced by ``Q_N``.

The units over plan, and why (run 30):

* FIFO (+364). Each of the 144 storage bits has a multiplexer for its write enable, and the read side adds an 18-bit eight-to-one multiplexer. The unit also has 92 fanout buffers.
* FFE (+3,553). Each tap forms two 8-bit by W_k-bit products (even and odd output, four Booth digits), a gradient of two 6 by 8-bit products and a saturating accumulator of W_k + 10 bits, which the register file can write. The delay line holds ``FFE_TAPS`` + 7 samples for the delayed gradient. The unit has 526 flip-flops and 862 repair buffers. 825 of these are fanout buffers, mostly on the delay line's samples, the coefficient bits, the registered error and the step size, each of which feeds several products or taps.
* Echo canceller (+412). Synthesis comes to 3,088 cells, under plan. The RAM wrappers tie 254 inputs of each RAM (BIST inputs, bit masks and delay selects), which takes 1,016 tie cells because every tied pin gets its own. Of the 442 repair buffers, 258 are hold delay cells, all but one on the RAM inputs, and 33 are wire and slew buffers on the read and write address and enable registers, whose one copy drives all four RAMs.
* Slicer (+112). Both samples are subtracted, wrapped and sliced in one cycle from three 12-bit operands each, and the codes, errors, r and delayed predictions are registered here (64 flip-flops).
* Predictor (+5,783). Every cycle forms sixteen 13 by 6-bit tap products and sixteen 6 by 6-bit LMS products, because the transposed form needs all products of a pair at once. The products are registered (240 flip-flops), the eight accumulators are 23 bits wide and saturate, and the unit has 823 flip-flops. Each Booth digit bit of r feeds the products of all eight taps (about 100 loads) and each tap bit feeds both products of its tap, which gives 849 fanout buffers. Another 139 rebuffer cells repair setup.
* Tracker (+7,040). The serial engine (two Goertzel slots, the chunked multiplier and its 33-bit accumulator, the divider, tone search, seed solve and the quarter-wave and fine-step tables) synthesizes to 10,431 cells with 1,244 flip-flops, including the registered one-hot decode and the kept register copies of :doc:`tracker`. Placement adds 517 tie cells (316 on the history RAMs' tied inputs and 200 on the reset inputs of the reset-less RAM address, write data and read data registers), 1,104 repair buffers (862 fanout, 85 setup and 132 hold delay cells, 123 of them on the RAM inputs) and 435 cells of the gated tracker clock.
* Top level (+2,595, not planned). The scan enable and the synchronized core reset reach about 4,000 and 3,500 flip-flops through 711 and 620 repair buffers. The clock trunk, its legs, the capture leaf and the tree builder's levels take 1,088 cells, and antenna repair adds 87 diodes.

The capture, sequencer, register file and decision output are under plan. Of the 211 hold delay cells in run 74, 61 sit on the history RAMs' inputs and none on the echo RAMs' (section "Memories").

We use three methods from the reference documents:

* the polyphase split of "The Design of Low-Power Digital Datapath Circuits", section 4.5 (Polyphase Implementation), for the 2-parallel FFE and predictor;
* grouped-coefficient lookup tables of "Optimization of CBADC Digital Estimation Filter for RISC-V Implementations", section 3.5.2 (Lookup Tables), for the echo canceller, where one table read replaces five multiply-adds;
* word-length trimming of the same document, section 3.5.1 (Reduced Signal Widths), for the FFE coefficients, which are wide at the main tap and narrower towards the ends.

Datapath
--------

All arithmetic is two's complement. ``floor(a / 2^s)`` is an arithmetic shift right. ``round(a / 2^s)`` is the nearest integer, with halves rounded away from zero, and equals a for s = 0. It has no mean for an input without one, which a floor has (-1/2 LSB), so every LMS step is scaled with it. ``wrapN(a)`` keeps the low N bits of a as a signed N-bit number. ``satN(a)`` clamps a to the signed N-bit range. Symbols are numbered n, pairs m, and pair m holds samples 2m (the rising-edge sample) and 2m+1.

Samples
~~~~~~~

x[n] is the 8-bit sample and v[n] its overrange flag. The flag only feeds ``OVR_COUNT``.

FFE
~~~

The FFE has N = ``FFE_TAPS`` taps c_0 to c_(N-1), with the main tap at index 2. Its output in slicer units is::

    y[n] = wrap12( floor( sum_k c_k * x[n-k] / 16 ) )

The sum is never saturated, because the slicer works modulo 4096 and a clamped sum would break the wrap. Tap k has a word length W_k set by its distance d from the main tap.

.. list-table::
   :header-rows: 1

   * - d = abs(k - 2)
     - W_k (bits)
     - Range of c_k
   * - 0
     - 12
     - -2048 to 2047
   * - 1
     - 11
     - -1024 to 1023
   * - 2
     - 10
     - -512 to 511
   * - 3 or more
     - 9
     - -256 to 255

A coefficient of 256 is a gain of 16. Tap 2 resets to 256 and the others to 0. Each tap is the top W_k bits of an accumulator a_k of W_k + 10 bits (c_k = floor(a_k / 1024)). The update of pair m uses the error e (below) scaled to 6 bits, e6[n] = floor(e[n] / 16)::

    g_k(m) = e6[2m] * x[2m-k] + e6[2m+1] * x[2m+1-k]
    a_k    = sat(W_k+10)( a_k - round( g_k(m) / 2^mu_ffe ) )

The update of pair m is applied only when pair m is valid and ``ffe_freeze`` is 0. The FFE is a delayed LMS: y of pair m uses the coefficients after the updates of all pairs up to m - 6, and of none later.

The gradient and accumulator registers of every tap (``u_ffe.gen_tap[k].gradient`` and ``u_ffe.gen_tap[k].accumulator``) are clocked by ``u_ffe.update_clk``, which the clock gate ``u_ffe.u_update_gate`` takes from ``clk_core``. Its enable is ``adapt | update | coef_write | ~rst_n``. Here ``adapt`` is high while a valid pair is in the update cycle and ``ffe_freeze`` is 0, ``update`` is ``adapt`` one cycle later, and ``coef_write`` is high in the cycle in which the core acts on a write to ``FFE_COEF``. A clock edge therefore reaches the tap registers only if the FFE adapted in the cycle that the edge ends or in the one before, if a coefficient write lands at that edge, or while the core reset is asserted. The gate saves power only, because a tap clocked without an update adds a step of 0 and keeps its value, so the rule is checked at the gate and not at the ports. With ``test_mode`` low:

* In the valid state with ``ffe_freeze`` at 0, every ``clk_core`` edge reaches ``u_ffe.update_clk``.
* While the FFE is frozen (``ffe_freeze`` at 1), no edge reaches ``u_ffe.update_clk`` from the second edge after the one at which the freeze lands, except exactly one edge for each write to an ``FFE_COEF`` register. Reads of ``FFE_COEF`` pass no edge.
* While the core reset is asserted the gate is open, so that the gated registers see an edge with reset low even when reset is low from power-up.

Echo canceller
~~~~~~~~~~~~~~

The echo at a forward sample depends on the last 20 back-channel symbols and on the sample's place within the current back-channel symbol. A back-channel symbol lasts 16 forward symbols, which is 8 core cycles, so the place is the 3-bit pair index p. The 20 symbols form four groups of five, and table g holds, for every pattern of its group and every p, the echo contributions of that pattern to the even and the odd sample of a pair. This is the grouped-coefficient table: the word stores the sum of the signed coefficients directly, so one read replaces five multiply-adds.

Each table is one two-port 256x32 RAM. The word at ``{hist[5g+4:5g], p}`` holds two 16-bit entries in units of 1/16 LSB: bits 15:0 for the even sample and 31:16 for the odd one. The echo estimate of a sample is::

    echo = wrap12( floor( (t_0 + t_1 + t_2 + t_3) / 16 ) )

where t_g is the entry that table g gives for that sample. The update of pair m adds the same value to all eight entries that pair m read::

    delta  = round( e[n] * 16 / 2^mu_echo )
    t_g   := sat16( t_g + delta )

with n = 2m for the even entries and 2m+1 for the odd ones. The write-back rules are in :doc:`interface`, section "Back channel".

Slicer
~~~~~~

The modulo interval is 4096 LSB and the level spacing D is 1024 LSB, so the wrap is a truncation and the slice is the top two bits::

    z[n]    = wrap12( y[n] - echo[n] - pred[n] )
    code[n] = z[n][11:10]
    e[n]    = z[n] - (1024 * signed(code[n]) + 512)

The error is 10 bits wide (-512 to 511) and equals ``{~z[9], z[8:0]}``. Subtract, wrap, slice and error forming share one cycle.

Predictor
~~~~~~~~~

The predictor works on the pre-prediction error, wrapped into one level spacing::

    r[n]  = wrap10( e[n] + pred[n] )
    r6[n] = floor( r[n] / 16 )

Since the levels are odd multiples of 512, r[n] equals wrap10(y[n] - echo[n] - 512), so r does not depend on the prediction or on the decision. The wrap removes whole-level errors. Without it, one wrong decision would put an error of D into r, which the taps would feed back as a growing error that the slicer never sees. The prediction for symbol n uses errors no newer than ten symbols back::

    pred[n] = wrap12( floor( sum_{k=0..7} w_k * r6[n-10-k] / 8 ) )

The taps w_k are 13-bit in Q6.7 (value w_k / 128, range -32 to +32). They are not trimmed by position, because a seed can put a large value (up to about 10) on any tap. Each is the top 13 bits of a 23-bit accumulator b_k (w_k = floor(b_k / 1024)). The LMS uses the final error as the 6-bit odd value e5[n] = 2 * floor(e[n] / 32) + 1, that is {e[9:5], 1}::

    h_k(m) = e5[2m] * r6[2m-10-k] + e5[2m+1] * r6[2m-9-k]
    b_k    = sat23( b_k + round( h_k(m) / 2^(mu_pred+1) ) )

A bare floor(e / 32) has a mean of about -1/2 when e has none, and together with the floor of r6 it pushes every tap the same way, which pulls the predictor's DC gain (sum of w_k / 128) towards 1. The odd operand has a mean of zero, and the extra shift keeps the step size. The step is rounded for the same reason. With a floor, each step whose product is small against the divisor falls by 1/2 LSB on average in every tap, and at mu_pred 15 the taps fall together until the link is lost.

The update of pair m is applied only when pair m is valid and ``pred_freeze`` is 0. A reseed from the tracker replaces the update of that cycle: b_k takes seed_k * 1024.

The predictor is in transposed form, so the newest term enters the last adder. Each product w_k * r6[s] uses the value of w_k at the time the pair holding symbol s entered the predictor, which includes the updates of every earlier pair and none later. The bit-true model computes the products of pair m after pair m is sliced and before the update of pair m is applied.

Feeding the predictor the final error instead of r would put it inside its own loop, with e = i / (1 + W) for an ingress i. A tone would then fall by only a few dB.

Ingress range
~~~~~~~~~~~~~

r holds the residual before prediction, rho[n] = y[n] - echo[n] - level[n] with the level sent for sample n, only modulo one level spacing. While rho stays within -D/2 to +D/2 (-512 to 511), r equals it. Beyond that r is off by D, and each such r reaches the eight predictions 10 to 17 symbols later with an error of D * w_k / 128. With the four tones of 8 LSB of the drift test the last tap settles near 101 (0.79), so one wrapped r moves a prediction by 700 to 800 and forces a wrong decision. No r that is free of the decisions can avoid this, because a residual beyond D/2 looks the same as the neighbouring level. The predictor therefore lowers ingress inside the decision interval but does not widen the interval.

The ingress that the block is specified to cancel is bounded at the slicer::

    sum_i A_i * G(omega_i) + 4 * sigma_R <= D/2 = 512

* A_i is the amplitude of tone i at the ADC, in ADC LSB.
* G(omega) = abs( sum_k c_k * exp(-j * omega * k) ) / 16 is the gain of the converged FFE at the tone, in slicer LSB per ADC LSB.
* sigma_R is the rms of rho without ingress, that is residual echo, residual ISI and noise.

Tones add up to the sum of their amplitudes when their phases line up, and a long run of tones at unrelated frequencies comes close to that. The margin of 4 sigma_R leaves a Gaussian residual a chance of about 3e-5 of crossing D/2 at such an instant. On the reference channel of the model with ``FFE_TAPS`` = 6 and noise of 4 LSB, G is 12.6 at DC, 14.6 at 0.87 rad a symbol and 20.6 at 2.55 rad, so the FFE raises a tone near the Nyquist rate by about 4.3 dB against a low one. For the four tones of the model and bench tests (fine bins 112, 176, 304 and 416) the gains add up to 70:

.. list-table::
   :header-rows: 1

   * - Noise at the ADC (rms)
     - sigma_R
     - sum A_i G(omega_i) at most
     - Four equal tones at most
   * - 2 LSB
     - 40.6
     - 350
     - 4.97 LSB each
   * - 4 LSB
     - 77.3
     - 203
     - 2.90 LSB each

The rule is conservative, as the model sweep shows (``python3 tests/model/ingress_limit.py --unwrapped``, channel seed 1, decisions of pairs 10,000 to 60,000, that is 100,000 decisions). The last column hands the predictor rho itself, which the hardware cannot form without the decisions. It shows that the errors come from the wrap of r, and not from the LMS, the echo tables or the clipping of the ADC.

.. list-table::
   :header-rows: 1

   * - Noise (rms)
     - Each tone
     - sum A_i G(omega_i)
     - Share of rho outside -512 to 511
     - Wrong decisions
     - Wrong decisions with r not wrapped
   * - 2 LSB
     - 5 LSB
     - 351
     - 0
     - 0
     - 0
   * - 2 LSB
     - 6 LSB
     - 422
     - 1.8e-4
     - 10
     - 0
   * - 2 LSB
     - 7 LSB
     - 492
     - 8.5e-3
     - 837
     - 4
   * - 2 LSB
     - 8 LSB
     - 563
     - 3.1e-2
     - 3,147
     - 10
   * - 4 LSB
     - 4 LSB
     - 280
     - 3e-5
     - 0
     - 0
   * - 4 LSB
     - 5 LSB
     - 350
     - 3.6e-4
     - 9
     - 0
   * - 4 LSB
     - 6 LSB
     - 419
     - 2.9e-3
     - 102
     - 2

At the limit (4.9 LSB with noise of 2 LSB, 2.9 LSB with 4 LSB) the model made no wrong decision over pairs 10,000 to 150,000 for channel seeds 1, 2 and 3 (``ingress_limit.py --pairs 150000 --noise 2 --amplitudes 4.9 --seed 1``, and so on). The single tone of the reference channel (12.5 LSB at 0.87 rad, about 182 at the slicer) is within the limit.

Tracker
~~~~~~~

The tracker stores snapshots of r in the two history RAMs in ping-pong, finds the strongest tones and reseeds the predictor with the minimum-norm taps that give a response of exactly 1 at every held tone. Its rules and arithmetic are in :doc:`tracker`.

Pipeline and loops
------------------

Edges of ``clk_core`` are counted from the echo read of pair m at edge t. The decision leaves at T(m) = t + 5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - t - 1
     - echo address register loaded from the back-channel state; pair m leaves the FIFO
   * - t
     - port A of all four echo RAMs samples the address; pair m is in the FFE input register
   * - t + 1
     - RAM outputs registered beside the pins, with no logic in between; FFE products registered
   * - t + 2
     - pair sums t_0 + t_1 and t_2 + t_3 registered in the channels; FFE adder tree
   * - t + 3
     - echo estimate, FFE output and prediction registered at the slicer
   * - t + 3 to t + 4
     - slicer cycle: subtract, wrap, slice, error; the scaled echo error and each consumer's copy of the error are formed here and registered beside the FFE, the predictor and both channel mouths
   * - t + 4
     - decision and error registered
   * - t + 4 to t + 5
     - entry plus scaled error for all eight entries, registered as write data beside the RAM pins; FFE and predictor gradients
   * - t + 5
     - write address, data and enable presented to port B; r registered for the predictor; decisions in the output register
   * - t + 6
     - port B writes; FFE and predictor accumulators updated

Echo loop
  The entry read at edge t is written back at edge t + 6, one cycle inside the seven that the echo loop allows. The pair index advances by one each cycle, so one word is read again no earlier than t + 8, and no read meets the write of the same word. An off-grid strobe would break that spacing, so it drops the write-backs of the six pairs in flight.

Predictor loop
  r of pair m - 5 is registered at edge t and feeds the prediction of pair m, which is registered at t + 3. The newest term, r[2m-10] with the odd prediction also using r[2m-9], thus has three cycles, within the five that ten symbols allow. In transposed form the product of the newest pair is added in the last adder.

FFE loop
  The error of pair m is registered at t + 4, the gradient at t + 5 and the accumulators at t + 6. The products of pair m + 6 are formed in the cycle after edge t + 6, so the delay is six pairs.

Start-up
  After a start, pair 16 is the first whose whole history is new: the predictor at pair m reads r back to pair m - 9, whose FFE output reaches back ceil((N - 1) / 2) pairs further, so m must be at least 9 + 5 = 14 for N = 10. We round up to 16. ``dec_valid`` and all adaptation start at pair 16.

FIFO
  The FIFO has eight entries. Reads start when the read side sees two entries. The write pointer reaches the read side through two flops, and the read pointer the write side, so the read side sees about two entries fewer than are present, and the write side about two more. Starting at two seen keeps about four entries present, so both empty and full are about two entries away while the clocks stay at one frequency.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 6.667 ns
     - clock generator, south edge at the south-east corner
   * - ``adc_fclk``
     - 6.667 ns
     - ADC forwarded clock, west edge; same PLL as ``clk_core`` with an unknown phase, so asynchronous
   * - ``hclk``
     - 10 ns
     - fabric clock, north edge, asynchronous

No other clock is defined. Falling-edge capture uses ``-clock_fall`` of ``adc_fclk``. The modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1, every clock at 40 ns from the tester). Setup uncertainty is 0.2 ns and hold uncertainty 50 ps for every clock in both modes, with 5% OCV derates. Timing is signed off at the slow corner (1.08 V, 125 C) and, for hold, also at the fast corner.

Crossings:

* ADC samples reach the core through the FIFO: Gray pointers through ``rxeq_sync2``, and FIFO words read only behind the synchronized write pointer.
* The write-side hold request and its acknowledge cross through ``rxeq_sync2``, as do the overflow flag and the core's view of ``rst_adc_n``.
* AHB accesses cross with a four-phase handshake. The address, data and direction registers are stable whenever the request is high, and the read data whenever the acknowledge is high.
* The assertion of one side's reset must not reach the other side's logic except through a synchronizer. The crossing registers and the slave's acknowledge synchronizer are therefore reset only while both sides are in reset, and the read data has no reset, because the slave can still load it in the cycles before the core-reset flag rises.
* Each reset goes through its own reset synchronizer, and the core-reset flag through two further ``hclk`` flops before AHB logic reads it.

Each crossing is bounded in the SDC by ``set_max_delay -ignore_clock_latency``, with the reason beside it.

Clock gates (``rxeq_clock_gate`` around the kit's ``sg13g2_slgcp_1``, with ``test_mode`` on the test enable) stop the tracker while it is disabled and the FFE and predictor accumulators while they are frozen. The FFE's gate and the rules it follows are given under FFE above.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Count
     - Use
   * - E0 to E3
     - RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um)
     - 4
     - echo tables, port A read, port B write
   * - H0, H1
     - RM_IHPSG13_1P_256x48_c2_bm_bist (596.48 x 118.78 um)
     - 2
     - r history, ping-pong

The wrappers ``rxeq_ram_2p256x32`` and ``rxeq_ram_1p256x48`` tie the BIST inputs off, the bit masks to ones and ``A_DLY`` and ``B_DLY`` to 1. All signal pins are on the macro's bottom edge on Metal2. The macros block Metal1 to Metal4.

SRAM budgets at the slow corner:

* Read: clock-to-output is 5.26 to 5.57 ns. The period less 0.2 ns of uncertainty and 5% late derate on 5.3 ns leaves 0.90 ns, so every output is registered beside the pins with no logic in front of the register.
* Hold: input hold is 0.85 ns (address) to 1.08 ns (data). A register beside the pins gives about 0.3 ns, so with the macros clocked with the registers every input needs about two delay cells. The four echo RAMs have about 52 inputs each and the history RAMs about 59. In run 64, 342 of the 525 delay cells of the tree's hold repair sat on RAM inputs (257 on the echo RAMs, 85 on the history RAMs).

Each macro is therefore clocked by a leg of its own, ahead of the registers around it (section "Clock tree"). In run 72 the echo RAMs were clocked 1.26 to 1.42 ns ahead of them at slow and 0.54 to 0.61 ns at fast, and the history RAMs, whose legs start behind the tracker's clock gate, 0.53 to 0.77 ns and 0.23 to 0.35 ns. The echo RAMs then need no delay cell and the history RAMs 61, and the read path gains the same time: at least 1.67 ns of setup at the echo RAMs' output registers and 0.91 ns at the history RAMs' (run 72, slow).

Floorplan
---------

The die is a rectangle of aspect 1.4 (wide), sized so that cells and macros fill 52% of the core at the start. The six macros take 4 x 96,267 + 2 x 70,850 = 526,768 um2. The trial synthesis with scan flops gives 556,166 um2 of cells, so the core is (526,766 + 556,166) / 0.52 = 2.08 mm2. With margins of 20.16 um at the sides and 22.68 um at the top and bottom on the track and row grids, the die is 1,760.64 x 1,254.96 um (1.403:1) and the core 1,720.32 x 1,209.60 um. ``make die`` writes these figures to ``flow/die.mk`` from the synthesized netlist, and they are frozen with the RTL. The plan's first estimate of 450,000 um2 of cells is in the units' overruns (runs/05_scan_placement.rst).

The setup changes made after RTL freeze (the tracker's carry-save product and fine key comparators, register copies) added about 42,000 um2 of cells inside the frozen die, which put the floorplan at 54.06% (runs 43, 44 and 52), over the 52 +/- 2% that we hold it to. We then cut the top and bottom margins from 22.68 to 18.90 um (one row each), since the pins there need far less, and kept the die. The core is now 1,720.32 x 1,217.16 um and the floorplan starts at 53.73% (run 53).

* Echo stack on the east side, 40 um in from the east and south core edges, which leaves the clock corridor. From the bottom: E0 (pins up), channel A (120 um), E1 (pins down), a 20 um gap, E2 (pins up), channel B (120 um), E3 (pins down). The stack is 40 + 4 x 137 + 2 x 120 + 20 = 848 um high. The RAMs' Metal2 obstructions reach their top edge, so no two macros abut.
* Each channel holds its two RAMs' output registers, pair adder, entry update and write registers, bit-aligned under the pins. With the RAMs clocked ahead of the registers, the channels need no hold delay cells.
* History RAMs H0 and H1 on the north edge with a 20 um gap, pins down, east of the AHB pins. The tracker sits under their pins.
* West region (about 900 x 1,040 um): capture flops beside the west pins, FIFO, FFE, and on its east side, facing both channel mouths, the slicer and the predictor.
* The register file's AHB side is in the north-west corner under the AHB pins, its core side towards the centre. The decision output registers are by the east edge above E3.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the south-east corner, while the FIFO read side and the FFE are on the west edge. A hand-built trunk of ``sg13g2_buf_16`` every 400 to 500 um on Metal4 and Metal5 runs west along the south corridor under E0 and north to a tap point on the east side of the west region by the channel mouths (about x 880, y 430). Legs of the same kind go from there to the west quadrants, the tracker row and into both channels. CTS builds only the last three levels. Each clock gate drives one buffer, because an ``sg13g2_slgcp_1`` cannot drive eight flops within the slew limit.

Insertion budget on the longest path (about 2.7 mm):

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
   * - trunk and legs
     - 0.9
   * - port buffer
     - 0.13
   * - clock gate and its buffer
     - 0.36
   * - two fanout-8 levels
     - 0.3
   * - total, with 5% late derate
     - about 1.8

The cap is 2.7 ns, which the chip clock plan balances against the deframer, and the skew limit is 0.6 ns. A trunk that ran west first and came back east to the channels would be about 3.4 mm long and miss the cap.

After the tree builder, every leg is padded with ``sg13g2_buf_4`` up to the latest leg that has no pads, measured at slow on the placement estimate. The legs of the predictor's tap gates get one pad more. Each tap register takes its update from a gradient register on an ungated leg, and in run 44 that path missed by 0.217 ns, with its launch clock 0.34 ns after its capture clock under the derates. The tap registers launch only into the products, which had 0.37 ns or more. Two extra pads put the tap registers over the 2.7 ns cap (run 49). The legs of one gate share their pads ahead of the gate's buffer, because a tap's lower bits feed its upper bits across its two legs, and shared pads stay in the common clock path of those paths (runs/13_tap_clock.rst). The routed tap legs came out 0.08 to 0.13 ns later than the legalized estimate, which put one pad over the cap too (run 50, 2.713 ns), so after legalization a late gate whose legs pass 2.56 ns on the estimate gives that pad back. In run 74 the registers' insertion was 2.274 to 2.661 ns at slow (runs 59 and 63: 2.385 to 2.641 ns; run 52: 2.394 to 2.665 ns).

The SRAMs' clock pins are no sinks of the tree builder. Each macro gets a leg of its own from the tap (the echo RAMs) or from the tracker gate's buffer (the history RAMs), with no pads, so that the macros are clocked ahead of the registers around them: 1.05 to 1.87 ns at slow against 2.27 to 2.66 ns for the registers (run 72, on sign-off's extraction). This meets the RAMs' input hold with few delay cells (section "Memories"). The read path from a RAM to its output register gains the same time. The paths into the RAMs keep more than 3.4 ns at slow, the least on the echo RAMs' enables, where one register drives all four RAMs through three buffers. The skew limit applies between registers, and the macros are reported apart from them.

The tree builder uses ``sg13g2_buf_8`` (``CTS_BUF_LIST``). Left to choose, it made all 1,161 of its buffers ``sg13g2_buf_16`` (run 64), although none drives more than eight pins a few tens of um away. Once the tree is built, every one of its buffers that drives no other buffer is sized down to ``sg13g2_buf_4``, before the legs are balanced. The tree builder itself on ``sg13g2_buf_4`` put the latest leg at 2.605 ns before pads (run 66), too close to the cap. Dummy loads are not used.

On the routed database the last ECO round sizes these leaves down again, to ``sg13g2_buf_2``, for the workload's power. A leaf moves only its own registers, while a smaller trunk or inner level would move whole legs. A leaf stays ``sg13g2_buf_4`` where one of its registers launches or captures a path under 0.04 ns of setup or hold, is clocked after 2.66 ns, or sees more than 0.19 ns of clock slew at slow (115 ps at typical, against sign-off's 150 ps), and where it clocks a register on a port path, so that port skew does not move. In run 103, 788 of the 840 leaves took ``sg13g2_buf_2``, for 1.49 mW less on the workload at 150 MHz and 0.016 ns less setup at 160 MHz (runs/22_last_eco.rst).

The 18 capture flops hang on a hand-built ``adc_fclk`` leaf at the pins. The input buffer drives five loads: two buffers for the rising-edge flops (5 and 4), two inverters for the falling-edge flops (5 and 4), and the root of the ordinary tree for the rest of ``adc_fclk``. The inverters are sized to match the buffers within about 0.05 ns, so the 18 arrivals spread less than 0.15 ns.

Port skew counts from the mean arrival of all of ``adc_fclk``'s registers, and 166 of the 184 are on the ordinary tree (FIFO write side, pointer and reset synchronizers). That tree is built with the leaf (``flow/capture_leaf.tcl``), not by the tree builder: a ``buf_4`` for each group of at most eight registers and a ``buf_8`` for each group of at most eight of those, found by halving the group across its longer side, all below a ``buf_16`` root. The tree builder gave these registers five levels of three to five loads, and their mean arrival sat about 0.6 ns after the capture flops at slow, over the 0.5 ns limit. With two levels it sits about 0.3 ns after them (0.556 ns against 0.27 to 0.30 ns on placement parasitics).

ADC lane window
~~~~~~~~~~~~~~~

Each lane is valid from 1.15 ns before to 1.15 ns after every edge, so the input delay is 1.15 ns minimum and 3.333 - 1.15 = 2.183 ns maximum against the previous edge of either polarity. With d the pin-to-flop data delay and c the clock delay to that flop, the setup slack is 1.15 - (d - c) - t_setup - 0.2 and the hold slack 1.15 + (d - c) - t_hold - 0.05. We hold d - c within 0.4 ns at both corners, which leaves at least 0.55 ns less the flop's setup and 0.7 ns less its hold. The front-end team owns the rest of the window.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows, and TopMetal1 vertical straps (2.2 um at a 75.6 um pitch) are the block's supply pins, joined to the rails by via stacks. Metal5 horizontal straps of 1.6 um cross the core, each net every 75.6 um with VDD and VSS alternating, and join TopMetal1 where they cross it. TopMetal2 is left to the chip. The SRAMs' supply pins run upright on Metal4, so a macro grid of Metal5 straps crosses them and joins TopMetal1 above. Signals route on Metal2 to Metal5. Static IR drop must stay within 3% on each rail, fed where the chip's TopMetal2 straps cross our TopMetal1 straps.

Each Metal5 core strap lies midway between two rails. The power-grid generator drops a rail's via stack to TopMetal1 wherever a Metal5 shape of either net comes within spacing of it, and our first grid, with straps over rails, left those rails unjoined (PDN-0178, PDN-0179). A strap centred over a rail of its own net is joined to that rail only by one via array along the whole rail, which would close Metal2 to Metal4 across the core. The band between the stacks of two neighbouring rails sets the strap:

* rails lie every 3.78 um, and each stack's TopVia1 is 1.26 um tall, which leaves 2.52 um between two stacks;
* Metal5 needs 0.24 um from a long strap, so the strap may be up to 2.04 um wide;
* at 1.6 um it leaves 0.22 um beyond that spacing on each side, with its centre 5.67 um (1.5 rows) above the core's lower edge.

The straps take 4% of Metal5's routing resources, and global and detailed routing are otherwise unchanged (run record *Run 33: Metal5 straps over the core*).

The rail pieces right of the SRAMs lie beyond the last regular VSS strap. The generator's channel repair used to add a TopMetal1 strap there, but it cannot place one across the Metal5 straps, so that edge has a VSS strap of its own (centred at x = 1,720.58 um). Row pieces too short for a TopMetal1 strap to cross (in the gaps beside the macros) are removed, since no via can join them.

``make ir-tm2`` judges the drop as the chip will feed it. The chip's TopMetal2 grid is not known yet, so we assume straps of 10 um with each net every 100 um, VDD and VSS alternating. That covers a fifth of TopMetal2, a usual share for a supply mesh on the top metal, and gives each of our TopMetal1 straps a feed every 100 um. Each crossing is an ideal source, so TopMetal2's own drop is left out. Each instance draws the power that sign-off reported for it.

Implementation flow
-------------------

The flow is OpenROAD-flow-scripts with our own hooks and stages, each saved as a database and redone only when the content of its inputs changes (``Makefile``). In order:

* synthesis (hierarchical, ``ABC_AREA``), with adders of 18 bits and more on the platform's Kogge-Stone lookahead and the narrower ones on Yosys's Brent-Kung lookahead (``flow/lcu_wide.v``), since the shorter adders have room for the deeper carry and it takes about half the cells;
* floorplan with pins, macros, rows, the power grid and scan flops; a flop whose output feeds an inverter takes the scan flop with ``Q_N``, which drives the inverter's loads in its place (``flow/scan_replace.tcl``); the SRAM pins' tie cells, one a pin from the floorplan step, are shared once the macros are placed (``flow/tie_share.tcl``);
* placement, chain stitching by placement, the reset and scan enable trees (``flow/reset_tree.tcl``), tie cells shared again over all their loads and the placer's fanout repair;
* the clock trunk with the SRAMs' own legs, the capture leaf and the tree builder's last levels, then its leaf buffers sized down and leg balancing;
* repair after the tree (``flow/cts_repair.tcl``), with the constraints read again so that port budgets count from the built tree, setup repaired with the resizer's rebuffer chains removed, and hold repaired at both corners;
* global routing and repair on its parasitics (``flow/global_route_repair.tcl``), then antenna repair;
* detailed routing with antenna repair, filler cells;
* the ECO stage on the routed database, in two rounds. Each round extracts in a session of its own (``flow/eco_extract.tcl``) and repairs on those parasitics (``flow/eco.tcl``), by sizing, and by buffers for misses of Liberty's limits. Where sizing leaves a path short, the gates on it with the slowest output slews (over 0.35 ns, else 0.30 or 0.25 ns) get the next drive strength of their kind, or a buffer beside them where the kit has no stronger one (``o21ai_1``, ``xor2_1``), because on the routed database the resizer does not buffer a net with one load, and in run 53 it stopped at the first path that it could not improve. Sizing runs in passes, each timed on the extraction read back, since the resizer times every net that it changes with no wire; pin swaps are not used, because a swapped pin no longer fits its extracted wire. Each drive pass is legalized before it is timed, because a buffer timed at its driver's site and legalized 15 um away cost run 60 0.060 ns once routed. A net that the repair creates or reconnects, or that a legalized cell moved, gets the placement estimate, and only the nets of changed cells are routed again. A round whose result has worse setup keeps its input database;
* a last ECO round on the second round's result (``flow/eco_trim.tcl``): the tree builder's leaves sized down as described under "Clock tree", and every output port's buffer moved beside its pin, because a Liberty view reads the driver's table on a lumped load and leaves out the wire between driver and pin;
* metal fill, the final report and GDS.

The flow's constraints (``flow/wharfe_rxeq.sdc``) are the functional ones with ``scan_en`` and ``test_mode`` left free, so that shift paths get hold repair. Because these two inputs and the reset ports (through the synchronizers' bypass) reach every register in test mode, where the clocks run at 40 ns, their paths are bounded at 30 ns there. Without that bound they read -7.6 ns after the tree and drew repair away from functional paths. Sign-off reads each mode's own constraints in ``constraints/``.

Parasitics
~~~~~~~~~~

Every repair stage times the slow and fast corners with the parasitics that sign-off uses there (``flow/parasitics.tcl``). Sign-off extracts with the kit's rules and scales the capacitance by 1.12 at slow and 0.88 at fast. After detailed routing the flow extracts with the same rules and writes one scaled SPEF for each corner. Before that it estimates, with layer values fitted by least squares to the extraction of a routed database (``scripts/wire_layers.tcl`` and ``scripts/fit_layer_rc.py``) and the same corner scaling:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance, nominal (fF/um)
     - Platform's values
   * - Metal2
     - 0.437
     - 0.146
     - 2.54 ohm/um, 0.169 fF/um
   * - Metal3
     - 0.441
     - 0.153
     - 1.54, 0.183
   * - Metal4
     - 0.433
     - 0.139
     - 0.63, 0.166
   * - Metal5
     - 0.441
     - 0.168
     - 0.68, 0.086

Cuts are 20 ohms, as in the technology LEF. Placement estimates have no layers, so they take the length-weighted mean (0.152 fF/um) with 0.111 vias per um folded into the resistance (2.66 ohm/um). On run 30's final database the flow's extraction and sign-off gave the same worst slack to within 2 ps (runs/10_closure.rst).

Resets
~~~~~~

Each reset that leaves a synchronizer is distributed as a tree of ``sg13g2_buf_8``, built after global placement. Its loads are split by location into groups of eight, each cut dividing them in proportion to the groups on either side, each group gets a buffer at its centre, and the buffers are grouped again until the synchronizer drives at most eight. The core reset (3,667 loads) has three levels and 525 buffers. The resizer's own fanout repair had built chains of up to nine ``buf_1`` on this net, and the echo canceller's registers missed recovery by 0.105 ns in run 30.

The scan enable (4,155 loads) is built the same way, with ``sg13g2_buf_4`` beside its loads and ``sg13g2_buf_8`` above them: 596 buffers in four levels. Its value changes only in test.

Tied pins share tie cells in the same way, at most eight pins to a cell and within 80 um, and the spare clusters keep their own.

Every register keeps its reset. The kit has no flip-flop without a reset pin, so a register without one would take a tied reset input instead of a reset buffer, for the same number of cells, and the reset trees draw no power in the workload, since the resets do not toggle there.

Margins
~~~~~~~

* Every repair stage holds slew to 1 ns (Liberty allows 2.5 ns), with 10% margin, and capacitance to 90% of Liberty's limits. In run 30, 172 nets had a load slew above 1 ns at the slow corner, among them the two weak gates that gave the worst path 2.4 ns of its delay.
* No repair inserts or sizes to ``buf_1``, ``buf_2`` or a delay cell, except that hold repair may use the delay cells (``flow/repair_cells.tcl``). In run 39, 3,176 of 6,482 buffers were ``buf_1`` and the tracker's worst paths ran through five to seven of them at 0.25 to 0.6 ns of slew; run 41 has 3,759 ``buf_4`` and 100 ``buf_1`` (port and synthesis buffers) and half as many pins above 0.5 ns of slew.
* Setup is repaired after the tree with 0.15 ns of margin, because slack reads about 0.6 ns worse on global routes than on the placement estimate, and a third of that is won back by repair there.
* Hold is repaired with 0.05 ns of margin after the tree, after global routing and in the ECO stage.
* The ECO stage repairs setup with 0.05 ns of margin, since it times with sign-off's parasitics.

Spare cells and metal-only changes
----------------------------------

From release 1.4 the base layers carry spare cells, so that a late functional change can be made in metal alone. The spares are placed after global placement and take part in no timing path until a change uses them.

Cluster
~~~~~~~

Each cluster holds the cell types that a patch of control and register logic needs. A patch register replaces a register of the RTL, so it needs a scan flop with reset, and its enable becomes a multiplexer in front of it (``$_DFFE_`` registers are mapped that way here).

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Per cluster
   * - two-input NAND
     - ``sg13g2_nand2_1``
     - 3
   * - two-input NOR
     - ``sg13g2_nor2_1``
     - 3
   * - inverter
     - ``sg13g2_inv_1``
     - 3
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 3
   * - XOR, XNOR
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
   * - two-input multiplexer
     - ``sg13g2_mux2_1``
     - 2
   * - buffer
     - ``sg13g2_buf_4``
     - 1
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2

A cluster is 19 cells and 293.9 um2. The mix follows what ABC makes of control logic when it may use only these types: the restart-cause patch below took about as many AND-OR-invert, NOR and NAND gates as inverters, and a first cluster with two AND-OR-invert and two NOR sent its gates up to 500 um away (runs/17_spare_eco.rst). Its 45 inputs go to six tie-low cells of its own, eight inputs to each, so a spare flop is held in reset with its clock low and draws only leakage until it is used. The tie sharing of the other tied pins leaves these ties alone, so that a change rewires no tie of an SRAM. Outputs stay open. The gates are ``dont_touch``, so that no repair sizes or removes them. The flops are left free, because the tree builder stops on a ``dont_touch`` flop (ODB-0370), and no repair touches a flop without a timing path.

Grid
~~~~

Clusters sit on a regular grid of 240 um over the core, 7 columns by 5 rows (``flow/spares.tcl``). A grid point on a macro or within 15 um of it moves to the nearest point clear of it, and a point that then lands within 120 um of a kept point is dropped. That keeps 32 clusters (three points fell on the echo stack): 608 spare cells and 192 tie cells, 1.7% of the placed cells, and 10,800 um2.

Capacity
~~~~~~~~

Distances are measured as x plus y, as wires run, from points every 10 um over the standard-cell area to the cluster centres of run 75:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Within, for half the area
     - for 95%
     - for every point
   * - 1
     - 122 um
     - 214 um
     - 307 um
   * - 2
     - 218 um
     - 345 um
     - 535 um
   * - 4
     - 345 um
     - 564 um
     - 776 um

So near any point of the logic the plan takes a patch of up to four clusters within 560 um for 95% of the area (780 um at the core's corners): 12 NAND, 12 NOR, 12 inverters, 12 AND-OR-invert, 4 XOR, 4 XNOR, 8 multiplexers, 4 buffers and 8 flops. The spares have the weakest drive of the kit, so a spare gate driving 500 um of wire takes about 0.9 ns at the slow corner with about 1.1 ns of slew (placement estimate), against the 2.5 ns slew limit of the kit's Liberty. A patch of a few levels in one 6.667 ns cycle fits, a deep one does not.

Metal-only ECO
~~~~~~~~~~~~~~

A change is made as a patch of the RTL and testbench (``eco/``), which ``make eco-source`` applies to a copy. The copy is synthesized with the same scripts as the base, and ``scripts/eco_patch.py`` finds the patch by comparing the two flat netlists:

* Every net gets a signature from 4,096 random values on the ports and on the register and macro outputs, the same value for the same name in both netlists. The values of each eighth of the vectors are set with their own probability, from 0.06 to 0.94, so that wide AND and OR terms are told apart too.
* A register whose next state has the same signature in both is unchanged. One whose next state differs keeps its flop and gets new input logic. A register of the patched netlist without a base register of its name either equals a base register whose name now has another function (one that synthesis merged in the base), and takes that flop, or it goes on a spare flop.
* The input logic of every register in the patch is copied from the patched netlist back to the first nets whose signature a base net has, and those base nets are tapped. ABC then maps the copied logic onto the spare types alone, and the mapped logic is simulated once more on the same vectors against the patched netlist's next states.

``flow/eco_spare.tcl`` builds the mapped patch from the spares of the routed database. Each patch cell is placed at the mean of what it connects to and takes the nearest free spare of its type, flops first, and moves and swaps between spares of a type then lower the sum of the squares of the nets' half perimeters, which weighs one long net above several short ones. The patch is then timed on placement parasitics, and a net whose driver has less than 0.3 ns of setup slack weighs more in up to three further passes, so that the spares nearest a late tapped net serve its path. A tapped net is found by its driver's pin, or by its name where the floorplan folded the driver into a ``Q_N`` flop or dropped a synthesis buffer, and among the base nets of the same value the nearest is taken. It is connected where it has room for the new loads within the fanout limit of 8, on the net itself or behind one of its buffers, nearest the patch. Where the worst slack through the tapped value's first driver is then under 0.3 ns, each of those nets is tried and the one that leaves that driver the most slack is kept, because a tap on a weak driver slows the base's own paths through it (run 80). A new flop takes the nearest leaf of its clock tree and of its reset tree that has room for one more load. Its scan pins stay tied low, so it is outside the chains. The nets whose pins change lose their wires and are routed again with incremental global routing and the detailed router. The detailed router also moves wires of neighbouring nets, some far from the patch, so the metal fill on Metal1 to Metal5 is removed before routing and filled again over the block afterwards, from the platform's rules for those layers. TopMetal1 and TopMetal2 keep theirs. No cell is added, removed, moved or resized, which the ECO's sign-off holds with a ``[frozen]`` table.

A new flop keeps its spare's instance name, and its output net takes the name of the RTL register (``u_regs/acknowledge_data[28]``, say). The constraints of both modes find a unit's registers by instance name, or for a spare flop by its output net, so the handshake bound of the register file's read data covers the new bits too, and sign-off's crossing entries name them the same way.

The signature comparison is a search, not a proof: sign-off's ``equiv`` proves the patched layout against the patched RTL's netlist, and ``rtl`` against the patched RTL.

The restart-cause change of release 1.5 (:doc:`interface`, ``STATUS.restart_cause``) worked through this way on the synthesized netlists gives 6 registers on spare flops (``restart_cause[2:0]`` in the sequencer, and ``acknowledge_data[30:28]`` in the register file, since the base had merged bits 27 to 30 into one register that now serves bit 27), 3 registers with new input logic (``hrdata[30:28]`` in the AHB slave), 45 gates (14 inverters, 12 NAND, 6 NOR, 10 AND-OR-invert, 3 multiplexers) and 22 tapped nets of the base. The sequencer, the register file and the AHB slave lie in the north-west quarter, and the patch draws on the six clusters there and two further out. The figures of the layout are in runs/17_spare_eco.rst.


Speed grades
------------

From release 2.0 one layout serves two grades. The 150 MHz grade is the one specified above. The 160 MHz grade serves a link that runs 1/15 faster in both directions, 320 MBd forward and 20 MBd back, so one back-channel symbol still lasts 16 forward symbols and the echo tables keep their 8-cycle grid.

.. list-table::
   :header-rows: 1

   * - Item
     - 150 MHz grade
     - 160 MHz grade
   * - ``clk_core``, ``adc_fclk`` in ``func``
     - 6.667 ns
     - 6.25 ns
   * - ADC lanes, valid around each forwarded-clock edge
     - 1.15 ns either side (input delay 1.15 to 2.183 ns)
     - 1.046 ns either side (input delay 1.046 to 2.079 ns)
   * - Workload power at typical
     - at most 100 mW
     - reported

Everything else is common: ``hclk`` at 100 MHz, the shift mode, uncertainties and derates, the port budgets in ns, the lane budget of 0.4 ns, the capture clock spread, the insertion and skew caps, the drop limit, the layers and the outline. The ADC spends 1.033 ns of every unit interval on transition and skew, so each lane is valid for the rest of half a period, centred on the edge. The functional constraints take the period from ``RXEQ_CORE_PERIOD`` and derive the lane window and every crossing bound from it. The flow builds at 6.25 ns, and both sign-off configurations read its final database. Where the grades compete for area or power, the 150 MHz grade's targets bind.

The schedule of the pipeline table is the same at both grades. The echo write-back of pair m stays at edge T(m) + 1, six edges after its read, with its drop window from T(m) - 5 to T(m), the predictor's products are formed in the cycle after r with every earlier pair's update in them, the FFE keeps its six-pair gradient delay, and subtract, wrap, slice and error share one cycle. A register moves only where every port keeps its behaviour cycle for cycle, so speed comes from the logic inside each cycle, from placement, from the clock and from sizing.

Room
~~~~

Release 1.5 (run 83) leaves little room. These are the limits that the push works within, and where release 2.0 ends (run 103's database).

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.5
     - Room
     - Release 2.0
   * - Utilization at the floorplan
     - 54% (52 +/- 2)
     - 53.73%, 53.74% with the restart-cause registers (run 89)
     - about 5,400 um2 of cells
     - 53.87%
   * - Cell area after routing
     - 753,553 um2
     - 714,485 um2
     - 39,000 um2, of which the repair at 6.25 ns took 6,700 by global route (run 89)
     - 722,051 um2
   * - Placed cells, spares included
     - 46,500
     - 45,566
     - 934
     - 46,397
   * - Workload power at 150 MHz
     - 100 mW
     - 99.87 mW
     - 0.13 mW
     - 98.62 mW

The floorplan's utilization counts the synthesized cells with their scan flops, so RTL that adds logic uses the first row, and repair cells use the second. Dynamic power follows the clock, so the 160 MHz figure is about 16/15 of the 150 MHz one (about 106.5 mW for release 1.5, an estimate).

Power recovery
~~~~~~~~~~~~~~

Power is recovered before the push, because any closure cell uses up the 0.13 mW. In the workload about 260 flops outside the tracker hold still (register file and AHB slave, 1.07 mW of flop power in run 80's report). Each such bank gets a clock gate behind ``rxeq_clock_gate``, like the predictor's taps, and each of its bits loses its hold multiplexer where the whole bank loads at once, which also frees area. Six gates serve 189 flops. The FIFO entries, each written once in eight cycles, are not gated. Gates on them were worth 1.14 mW (runs 92 and 93), but behind the tree builder's ``adc_fclk`` tree they put port skew further over its limit, and they were taken out before the ordinary tree was built by hand. A gate's branch buffer is sized to its load (``flow/clock_trunk.tcl``): ``buf_4`` for up to eight registers, ``buf_8`` for one cluster that the tree builder splits, and ``buf_16`` only for legs to several clusters.

Failing paths at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's routed database, timed at 6.25 ns on sign-off's slow extraction, has 286 failing ``clk_core`` endpoints (run 88). The restart-cause RTL built at 6.25 ns reads -0.973 ns on 341 endpoints at global route (run 89), where release 1.4 read -0.519 ns at 6.667 ns (run 80). Global route reads about 0.5 ns worse than the routed extraction.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints (run 88, routed; run 89, global route)
     - Cause
     - Fix
   * - Predictor tap accumulators ``u_pred/gen_tap[*].value``
     - 107, -0.342 ns; 143, -0.973 ns
     - A one-register loop: a 23-bit add of the 12-bit gradient, saturation, then the write and reseed multiplexer. Synthesis gives a ripple carry of about 14 levels, and a weak gate on it drives a long wire at 0.55 ns of slew. The taps' clock arrives 0.36 ns before the gradient register's, which sits at the end of a padded leg.
     - The upper 11 bits can only become hi - 1, hi or hi + 1, so all three and their saturation are formed beside the low 12-bit add and selected by its carry and the gradient's sign. The select is registered flags and fanout copies. The gradient's leg gives back pads where hold allows.
   * - Predictor gradients ``u_pred/gradient``
     - 47, -0.343 ns; 77, -0.515 ns
     - Two Booth products of the history and the error, their sum, and a shift by ``mu + 1`` with ``mu`` decoded in the same cycle.
     - The shift is decoded once into a registered one-hot select, and the sum kept in carry-save form into the shifter's first level.
   * - Predictor products ``u_pred/product_*``
     - 13, -0.333 ns; 1 at placement
     - The three Booth rows and the negative-digit term summed with carry-propagate adders.
     - Rows compressed in carry-save form with one carry-propagate adder.
   * - FFE coefficient accumulators ``u_ffe/gen_tap[*].accumulator``
     - 34, -0.327 ns; 103, -0.889 ns
     - The step is scaled by ``mu`` and subtracted in the same cycle, a ripple carry, and the final multiplexer is an ``a221oi_1`` at 0.79 ns of slew.
     - As the predictor's taps: carry-select upper part with saturation flags decided beside the low add, and the scale decoded from registered controls.
   * - Tracker engine (``sum_high``, ``seed``, Booth digits, ``state*``, ``weakest``)
     - 77 in all, -0.359 ns; 8, -0.100 ns
     - Wide selects and sums formed in the cycle they are used (``sum_high`` from the one-hot phase, ``seed`` from the history RAM's read select), and ``ram_write_data`` behind the register file's ``tracker_enable``, which fans out across the block.
     - Pre-decoded selects and carry-select sums inside the engine, and the enable kept off the data leg where the write enable alone decides what is stored.
   * - FFE gradients and pipeline ``u_ffe/gen_tap[*].gradient``, ``u_ffe/stage_odd``
     - 1, -0.059 ns; 10, -0.255 ns
     - The gradient's product of the delayed sample and the error, and one stage of the odd output's adder tree.
     - Sizing and placement first. They follow the accumulators, which take the same registers' fanout.
   * - Register file ``acknowledge_data``
     - 4, -0.275 ns; none
     - The read multiplexer decodes the command address in the cycle it is used.
     - The address decoded one-hot when the command is registered.
   * - Echo entry update ``u_echo/delta_*``
     - 3, -0.152 ns; none
     - The scaled error's sign extension and the entry add.
     - Logic restructuring in the same cycle.

Each fix keeps the unit's schedule and is proved equal to the previous RTL with the unit proofs of ``make equiv-units`` where it changes no register's meaning, and tested by the unit benches and the top-level bench in any case. Clock gating changes which clock loads a register, which those proofs do not show, so the benches cover it. The figures for each fix's area and power are those of its first placed run, listed in that run's record.

Clock and placement
~~~~~~~~~~~~~~~~~~~

The insertion cap of 2.7 ns and the skew cap of 0.6 ns hold at both grades. The predictor's tap legs are already balanced late against the products that they feed, and at global route the gradient registers that feed the taps sit behind a longer padded leg, so the tap accumulators see 0.36 ns of negative skew (run 89). The gradient, the taps and the products form one chain, and a clock moved in its middle gives one stage what it takes from the next: on the routed database of run 88 the three stages' worst slacks sum to -1.018 ns, and no clock change alters that sum. The taps' insertion cannot grow either, since it reaches 2.661 ns against the cap of 2.7 ns. So the logic of the three stages together must recover at least 1.018 ns on the routed database, and a leg's pads are moved only once each stage's logic slack is known. Placement keeps the floorplan, the macro positions and the pin sides of release 1.5.

The port budgets count from the registers' mean clock arrival, so the shorter period takes 0.417 ns from each port path and no insertion. On run 83's database at 6.25 ns the decision outputs keep +1.416 ns of setup slack at slow (run 88).

If the 160 MHz grade is not reached within the 150 MHz grade's area and power, release 2.0 is signed off at 150 MHz, and the 160 MHz grade is listed with its worst slack, its failing endpoints by unit and what limits it.

Verification
------------

The bit-true reference model (``model/``) is written from this plan and comes before the RTL. The self-checking testbench (``tb/``) is written from this plan and :doc:`interface` alone, not from the RTL. Its runs, and which review finding each covers, are listed in :doc:`design_review`.

The main testbench sees the design only at its ports, as sign-off requires of it. No port shows the FFE update clock rules above, so they are checked apart from it. A probe (``tb/wharfe_rxeq_tb_gate_probe.sv``) is bound into the kit's clock-gate cell and counts the edges of the gate named ``u_update_gate``, and ``test=regs`` checks the counts when it is given ``+gate_probe``. Sign-off runs that pairing as an extra bench, which counts for coverage and mutants but not at a release.

