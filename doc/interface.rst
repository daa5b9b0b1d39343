Wharfe-RXEQ interface
=====================

Wharfe-RXEQ takes the samples of an 8-bit ADC over a source-synchronous DDR interface, equalizes the precoded PAM4 forward link at 300 MBd, cancels the echo of the 18.75 MBd back channel and the radio ingress tones, and hands two decisions per 150 MHz ``clk_core`` cycle to the deframer. This note gives what is seen at the ports and registers, to the level that a testbench needs. The datapath arithmetic is in the plan (:doc:`plan`), section "Datapath".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - south, at the south-east corner
     - core clock, 150 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``adc_fclk``
     - in
     - 1
     - 
     - west
     - ADC forwarded clock, 150 MHz, phase unknown against ``clk_core``
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - west
     - capture and FIFO write-side reset, active low
   * - ``adc_data``
     - in
     - 8
     - ``adc_fclk``, both edges
     - west
     - ADC sample, two's complement
   * - ``adc_ovr``
     - in
     - 1
     - ``adc_fclk``, both edges
     - west
     - overrange flag of the sample on ``adc_data``
   * - ``dec_data``
     - out
     - 4
     - ``clk_core``
     - east
     - two decisions, earlier symbol in bits 1:0
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - ``dec_data`` carries decisions
   * - ``bc_sym``
     - in
     - 1
     - ``clk_core``
     - south
     - back-channel symbol
   * - ``bc_stb``
     - in
     - 1
     - ``clk_core``
     - south
     - back-channel strobe, one cycle every 8 cycles while active
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - AHB clock, 100 MHz, asynchronous
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode: bypasses the reset synchronizers, enables every clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - 8
     - per chain
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - per chain
     - south
     - scan chain outputs

Scan chains 0 to 5 are clocked by ``clk_core``, chain 6 by ``hclk`` and chain 7 by ``adc_fclk``. The 18 capture flops are in no chain. In the RTL ``scan_out`` is tied low and ``scan_en`` is unread; the chains are stitched after placement.

``test_mode`` must be held low in functional operation, because in test mode every clock gate is open and the predictor taps keep adapting with ``CTRL.pred_freeze`` set.

ADC capture
-----------

The sample on ``adc_data`` and ``adc_ovr`` at a rising edge of ``adc_fclk`` is sample 2k, and the one at the following falling edge is sample 2k+1. The pair (2k, 2k+1) is written into the FIFO at the next rising edge. Each lane is valid from 1.15 ns before to 1.15 ns after every edge at the pins.

The FIFO write side is held in reset during the clear state, and released through a two-flop synchronizer in ``adc_fclk``. The first pair written after the release is the one whose rising-edge sample comes at the third rising edge of ``adc_fclk`` after the release reaches the synchronizer. So when ``adc_fclk`` is stopped during clear and started once the core is in the fill state, the sample at its third rising edge is sample 0 of pair 0.

Decisions
---------

The block processes pairs in order. Pair m is the m-th pair read from the FIFO since the latest start (m = 0 first). Its decisions leave on ``dec_data`` in the cycle after ``clk_core`` edge T(m), with T(m+1) = T(m) + 1 while the block runs. ``dec_data[1:0]`` is the decision of sample 2m and ``dec_data[3:2]`` that of sample 2m+1. Each decision is the two-bit code of the slicer (plan, "Slicer").

.. list-table::
   :header-rows: 1

   * - Code
     - Level (units of half the level spacing)
   * - 00
     - +1
   * - 01
     - +3
   * - 10
     - -3
   * - 11
     - -1

``dec_valid`` is high exactly for the pairs from m = 16 on, while the block stays in the valid state. ``dec_data`` is 0 while ``dec_valid`` is low. Once ``dec_valid`` has risen it stays high until the next start sequence, so a run with no restart delivers two decisions every cycle.

Back channel
------------

``bc_stb`` and ``bc_sym`` are registered at every ``clk_core`` edge. Let S(k) be the back-channel state after edge k: the history of the last 20 back-channel symbols (``hist``, newest in bit 0) and the 3-bit pair index ``p``. If the input register holds a strobe after edge k-1, then at edge k ``hist`` shifts left by one and takes the ``bc_sym`` registered with that strobe into bit 0, and ``p`` becomes 0. At every other edge ``p`` counts up by one, modulo 8. A strobe that arrives while ``p`` is not 7 is off the 8-cycle grid: it resynchronizes ``p`` and cancels the echo write-backs in flight (see below). The back-channel state runs in every sequencer state, and is reset only by ``rst_core_n``.

The echo of pair m is read at the address that S(T(m) - 6) gives. Table g (g = 0 to 3) is addressed by ``{hist[5g+4:5g], p}``.

An echo write-back of pair m is made when pair m has ``dec_valid``, ``CTRL.echo_freeze`` is 0 and no off-grid strobe took effect at any edge from T(m) - 5 to T(m), which are the edges after its read address was taken and before its write. Otherwise it is dropped. Decisions next to an off-grid strobe can be wrong, because no table entry holds the echo of a cut or stretched back-channel symbol. The write of pair m is seen by every read of pair m + 7 and later, and by no earlier pair. Port A of an echo RAM only reads and port B only writes, and no cycle reads and writes one address.

Start sequence
--------------

After ``rst_core_n`` is released, and after every restart, the core runs the start sequence. ``STATUS.state`` shows the phase.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - What happens
     - Leaves when
   * - clear
     - 0
     - The FIFO write side is held in reset. Port B of every echo RAM writes 0 to addresses 0 to 255, one a cycle. No echo read, no write-back, no adaptation.
     - all 256 words are written and the write side reports that it is held
   * - fill
     - 1
     - The write side is released and refills the FIFO.
     - the read side sees 2 entries, which is about half the FIFO once the synchronizer lag is counted
   * - warm-up
     - 2
     - One pair is read every cycle (pairs 0 to 15). Decisions are formed but ``dec_valid`` is low, and there is no write-back and no adaptation.
     - pair 15 has been read
   * - valid
     - 3
     - One pair is read every cycle, ``dec_valid`` is high, all adaptation runs unless frozen.
     - a restart
 
A restart returns the sequencer to clear. Its causes are listed below with the code that ``STATUS.restart_cause`` gives each.

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - ``rst_adc_n`` asserted (the core holds clear until it is released)
   * - 2
     - a write that finds the FIFO full (overflow)
   * - 3
     - an empty FIFO in warm-up or valid (a stopped ADC clock)
   * - 4
     - a FIFO level above eight, which means the write pointer went back because the write side was reset before its synchronized reset reached the core
   * - 5
     - a write of 1 to ``CTRL.restart``

In clear no cause is a restart. It is neither counted nor recorded, and the clear goes on, held while ``rst_adc_n`` is asserted.

A restart drops ``dec_valid`` at the next edge, and the pairs still in the pipeline are neither output as valid nor used for adaptation. The last pair output with ``dec_valid`` before a restart is still used for adaptation. No pair is read in the restart cycle. Every restart increments ``STATUS.restart_count``. FFE and predictor coefficients are kept across a restart. The echo tables are cleared, because the FIFO latency can change by one cycle across a restart, and with it the alignment of the echo to the pair index.

``STATUS.restart_cause`` holds the code of the latest restart. It reads 0 after ``rst_core_n`` until the first restart, and no other reset clears it. The code is taken in the cycle in which a cause is first seen, the cycle before the restart takes effect, and where several causes are present in that cycle it holds the lowest code. A cause that first appears in the restart cycle itself is neither a second restart nor its code. An ``rst_adc_n`` assertion also resets the write pointer, and the FIFO can look empty or above eight in the cycle in which the reset reaches the core. The field then reads 1. The reset and the pointer cross into ``clk_core`` through separate synchronizers, however, and when the pointer's synchronizer resolves a cycle before the reset's, an ``rst_adc_n`` assertion can read 3 or 4.

Register map
------------

The AHB-Lite slave decodes ``haddr[11:0]``. Only 32-bit word accesses (``hsize`` = 010) to word-aligned addresses are supported. An access to an unmapped address, a write to a read-only register, any other ``hsize`` or an unaligned address gets an ERROR response and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x52584551
     - block identifier
   * - 0x004
     - ``HSTATUS``
     - RO
     - hclk
     - 0x1
     - bit 0 ``core_reset``: the core is in reset, as seen through the core-reset flag
   * - 0x010
     - ``CTRL``
     - RW
     - core
     - 0x0
     - bit 0 ``ffe_freeze``, bit 1 ``echo_freeze``, bit 2 ``pred_freeze``, bit 3 ``tracker_enable``, bit 8 ``restart`` (write 1 to restart, reads 0)
   * - 0x014
     - ``STEP``
     - RW
     - core
     - 0x243
     - 3:0 ``mu_ffe``, 7:4 ``mu_echo``, 11:8 ``mu_pred``
   * - 0x018
     - ``TRACK``
     - RW
     - core
     - see the tracker note
     - 15:0 ``threshold``
   * - 0x020
     - ``STATUS``
     - RO
     - core
     - 0x0
     - 1:0 ``state``, 15:8 ``restart_count``, 23:16 ``reseed_count``, 26:24 ``held_count``, 30:28 ``restart_cause``
   * - 0x024
     - ``OVR_COUNT``
     - RW
     - core
     - 0x0
     - 15:0 number of samples read with ``adc_ovr`` set, saturating; any write clears it
   * - 0x040 + 4k
     - ``FFE_COEF[k]``
     - RW
     - core
     - tap 2: 256, others 0
     - FFE coefficient c_k, sign-extended to 32 bits (k < ``FFE_TAPS``)
   * - 0x080 + 4k
     - ``PRED_TAP[k]``
     - RW
     - core
     - 0
     - predictor tap w_k, sign-extended (k = 0 to 7)
   * - 0x0C0 + 4i
     - ``TONE[i]``
     - RO
     - core
     - 0
     - 8:0 fine bin of held tone i, bit 31 set while held (i = 0 to 3)

The tracker is disabled after reset. Enabled from reset, it would analyse the start-up transient, in which the residual ISI and echo can pass for tones, and seed taps that hold the link back. Software enables it once the FFE and echo tables have converged. Counters in ``STATUS`` saturate at 255. A write to a coefficient or tap register writes its value, with the fraction bits of the accumulator behind it cleared. Bits above a field's width are ignored on write, and a signed field is sign-extended on read.

Transfers and wait states
-------------------------

``ID`` and ``HSTATUS`` answer with no wait state. Every access to a core register crosses into ``clk_core`` through a four-phase request and acknowledge handshake and takes wait states (``hreadyout`` low) until the core has answered, so its data phase lasts about 7 to 10 ``hclk`` cycles, the last one included. The write data is taken in the first data-phase cycle. An ERROR response takes the usual two cycles (``hresp`` high with ``hreadyout`` low, then both high). ``hreadyout`` is high and ``hresp`` low while ``hresetn`` is asserted, and no transfer is accepted then.

The core acts on a request in one ``clk_core`` cycle. A write to ``CTRL``, ``STEP`` or ``TRACK`` takes effect from that cycle, so its first pair is not fixed against the AHB transfer. A testbench must not depend on the exact pair.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write of ``FFE_COEF[k]`` or ``PRED_TAP[k]`` and an LMS update of that tap in one cycle
     - the AHB write wins and that update of tap k is lost
   * - AHB write of ``PRED_TAP[k]`` and a reseed in one cycle
     - the AHB write wins for tap k, the other taps take the seed
   * - reseed and the LMS update of the predictor in one cycle
     - the reseed replaces the update of all eight taps
   * - reseed while ``pred_freeze`` is 1
     - held off (tracker note)
   * - echo clear and echo write-back
     - never meet: write-backs stop before the clear starts
   * - echo read (port A) and write-back (port B) of one word
     - never in one cycle; a write is seen by the read of pair m + 7 and later
   * - off-grid back-channel strobe and write-backs in flight
     - the write-backs of the six pairs whose reads used the old pair index are dropped
   * - AHB read of a coefficient and its update in one cycle
     - the read returns the value before that cycle's update
   * - ``CTRL.restart`` and another restart cause together
     - one restart, counted once, with the other cause's code in ``STATUS.restart_cause``

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a two-flop synchronizer in its domain. In ``test_mode`` the synchronizers are bypassed. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_core_n``
     - All core state is reset, the control registers and coefficients included, since their only copy is in the core. ``dec_valid`` falls at once. The FIFO write side is held through a synchronized request until the start sequence releases it. The core-reset flag rises in ``hclk`` (``HSTATUS.core_reset``) through a reset synchronizer and two further ``hclk`` flops. While the flag is set, every core-register access gets ERROR. An access outstanding when the flag rises ends with ERROR and its request is withdrawn. An access that the core answered before its reset can still end with OKAY, and a read then returns the value from before the reset. After its reset the core ignores the request line until it has seen it low, so it never acts on a request raised before its reset.
   * - ``rst_adc_n``
     - Capture and FIFO write side are reset. The core sees the reset through a synchronizer, drops ``dec_valid`` and holds the clear state until the reset is released, then runs the start sequence. A clear that has written its 256 words is not repeated, so fill follows once the write side reports that it is held. Coefficients and control registers are kept.
   * - ``hresetn``
     - The AHB slave is reset and a request in flight is withdrawn. The address, data and direction registers of the crossing are not reset and change only while the handshake is idle on both sides, so a write that was in flight lands whole or not at all. The core ignores requests while its copy of ``hresetn``, synchronized by two ``clk_core`` flops, is asserted, and keeps its registers. The slave leaves reset two ``hclk`` edges after ``hresetn`` is released, through its reset synchronizer, so a transfer in those first two cycles is not accepted: it sees ``hreadyout`` high and OKAY and has no effect. The core-reset flag reads 1 until it has passed its flops again, so a core-register access in the third and fourth cycles gets ERROR. ``ID`` and ``HSTATUS`` answer from the third cycle.
