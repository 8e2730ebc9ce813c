Undercroft-BSS specification
============================

Undercroft-BSS is the bootstrap scanner of the broadcast gateway. It takes one complex capture of the UHF band at 192 Msps from the down-converter on its west edge, splits it into 32 channels of 6 Msps with a polyphase filter bank, sends 24 of them as channel slots to the demodulator bank on its east edge, and watches every slot for the ATSC 3.0 bootstrap (ATSC A/321, System Discovery and Signaling, section 5). When a slot shows a sync symbol, the block decodes the following bootstrap symbols of that one channel and reports the signaling and emergency wake-up bits as 64-bit event records on its north edge. The host programs the block over APB.

The block is one flat level, ``bss_top``, with four units: the channelizer (``chan_``), the correlator (``corr_``), the decoder (``dec_``) and the host interface (``host_``). Ports and registers are given in the interface description. This document gives the function, the arithmetic and the timing that the reference model and the testbench rely on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk``
     - 833.3 ps (1.20 GHz)
     - all datapath units, the ten memories, the event queue and the clk side of the register handshake
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the APB slave and the pclk side of the register handshake

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are active low and may change at any time. Each passes a two-flop synchronizer in its own domain and acts as a synchronous reset inside, because the scan flip-flops of the library have no asynchronous reset. ``rst_n`` also passes a two-flop synchronizer into the pclk domain, so that the APB slave knows when the clk domain is in reset.

Each reset must be held low for at least 40 ns, which is four ``pclk`` periods. That covers the two-flop synchronizer of the slower clock, one further cycle in which the APB slave answers and withdraws its request, and more than the two ``clk`` cycles that the clk-domain synchronizer needs.

Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~~

While the clk domain is in reset, ``ch_valid``, ``evt_valid`` and ``evt_irq`` are low and every register of the clk domain takes its reset value. When the reset ends, the clk domain clears memory before it accepts capture samples:

* the 32 branch-history words of ``u_pfb_ram`` (words 0 to 31),
* every word of the six delay memories ``u_dly_ram0`` to ``u_dly_ram5`` (256 words each, all six in parallel),
* the 24 slot contexts of ``u_ctx_ram``.

The clearing takes 256 cycles plus a few cycles of pipeline. ``STATUS.ready`` rises when it is done, and ``cap_valid`` is ignored until then. The coefficient words (32 to 63 of ``u_pfb_ram``) are not cleared, so the host must load the coefficients after power-up. The clearing is needed because the running sums of the correlator subtract old history samples, and a history left from before the reset would leave a permanent error in every sum.

The channel-sample time (the timestamp of the event records) restarts at 0 with the first block after the reset.

Reset of the pclk domain
~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` resets only the APB slave. ``apb_pready`` is low and ``apb_pslverr`` low during the reset. A request that was waiting for the clk domain is withdrawn. Whether a write that was in flight when ``presetn`` fell takes effect is free, but a write takes effect entirely or not at all. After the reset the slave starts no request until it sees the acknowledge of the clk domain low, so a handshake left half done by the reset always completes in order. The clk domain keeps running and keeps its registers.

APB across a reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the pclk side sees the clk domain in reset (through its own synchronizer), every APB access completes in its first access cycle with ``apb_pslverr`` high and no effect, and read data is zero. A request that was waiting is withdrawn, and no new one starts until the acknowledge reads low. The slave gives the synchronized reset priority over the acknowledge, so a write that the clk side served just before its reset can still end with ``apb_pslverr``. The reset then returns every register to its reset value, but the coefficient words keep what the write put there (interface description, section Resets). The clk side serves only a request that it has seen rise after its own reset ended. The held address and data buses are not reset.

Capture and channelizer
-----------------------

Capture samples are 10-bit two's complement I and Q. ``cap_valid`` is high for one cycle for each sample. A sample is accepted when the block is ready and enabled (``STATUS.ready`` and ``CTRL.enable``) and at least ``CAPTURE_SPACING`` cycles have passed since the previous accepted sample, where ``CAPTURE_SPACING = ceil(24 / PFB_MULTS)``. The build sets ``PFB_MULTS`` to 6, so ``CAPTURE_SPACING`` is 4 cycles. A sample that arrives sooner is an overrun. It is dropped, ``OVERRUN`` counts it, and the next accepted sample takes its place in the block. A strobe while the block is not ready or not enabled is ignored and never counted as an overrun. At 1.20 GHz the down-converter's mean of 6.25 cycles a sample leaves a margin of 2.25 cycles, and samples 5 cycles apart are accepted indefinitely.

``PFB_MULTS`` is the filter bank's sizing parameter. Six was chosen after synthesis of the whole block because it gives the smallest channelizer (17,375 cells alone, against 18,048 at 5 and 18,446 at 8) and meets the clock. Eight would accept a block every 96 cycles, but the correlator needs 120 cycles for the 24 slot steps of a block, so it cannot serve that setting. Five would accept samples no closer than 5 cycles, with no margin below the down-converter's closest spacing.

Accepted samples are numbered within blocks of 32. The first accepted sample after the block is enabled is sample 0 of block 0. Clearing ``CTRL.enable`` drops a part-filled block: its samples stay in their branch histories, but no output is sent for it. The next enabled sample is sample 0 of a new block, and the channel-sample time does not restart.

Filter bank
~~~~~~~~~~~

Sample ``c`` (0 to 31) of block ``m`` goes to branch ``c``. Each branch keeps its 11 previous samples in ``u_pfb_ram`` word ``c`` and has 12 coefficients ``g[c][t]`` (18-bit two's complement, ``t`` = 0 to 11) in word ``32 + c``. The branch output is

.. code-block:: text

   v[c][m] = sum over t = 0..11 of g[c][t] * x[32*(m - t) + c]

computed exactly (32-bit two's complement) for I and Q alike, where ``x[32*(m-t)+c]`` is the sample that branch ``c`` received ``t`` blocks earlier, and zero for a sample not received since the clearing. For a prototype low-pass filter ``h[p]`` of 384 taps, loading ``g[c][t] = h[32*t + 31 - c]`` makes bin ``k`` below the channel at ``k * 6 MHz`` (bins 16 to 31 are the negative frequencies).

Each branch output is rounded to the FFT input:

.. code-block:: text

   u[c] = (v[c] + 2^11) >> 12            (arithmetic shift, 20 bits)

FFT
~~~

The 32 values ``u[0..31]`` of a block go through a 32-point FFT whose result must equal, bit for bit, this radix-2 decimation-in-frequency algorithm:

.. code-block:: text

   a = u                                     (complex, integer)
   for stage s = 0..4:
       span = 16 >> s
       for each i with (i & span) == 0:
           j = i + span
           top = a[i] + a[j]
           bot = a[i] - a[j]
           e = (i mod span) << s             (twiddle exponent, 0..15)
           a[i] = top
           a[j] = twiddle(bot, e)
   X[k] = a[bitreverse5(k)]

   twiddle(z, e):  wr = round(16384 * cos(2*pi*e/32)), wi = round(-16384 * sin(2*pi*e/32))
                   re = (z.re * wr - z.im * wi + 8192) >> 14
                   im = (z.re * wi + z.im * wr + 8192) >> 14

``round`` rounds half away from zero. No stage scales, so the values grow from 20 to 25 bits. The exponent 0 twiddle (16384, 0) and exponent 8 twiddle (0, -16384) are exact, and an implementation may skip their multiplication.

The channel sample of bin ``k`` is

.. code-block:: text

   y[k] = saturate12((X[k] + 128) >> 8)      (each of I and Q, range -2048..2047)

Bin map and output sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block sends slots 0 to 23 on 24 consecutive cycles, east on ``ch_*`` and inside to the correlator and decoder. Slot ``s`` carries ``y[BIN_MAP[s]]``. ``ch_block_start`` is high with slot 0. The first slot leaves exactly ``L_FIX = 108`` cycles after the ``cap_valid`` of the sample that completed the block (sample 31), whatever the capture spacing. The requirement is at most 128 cycles, so the margin is 20 cycles. The counted pipeline is about 100 cycles: the products and adder tree (about 12), the FFT fed one value a cycle (32 in, 31 of fill and 5 stages of registers), the wait for the last bin because the map may send any bin to slot 0 (32), the reorder and map (3) and two registers east. The output is padded to exactly ``L_FIX``.

The bin map and both thresholds are written to shadow registers. A write to ``COMMIT`` applies all of them together at the channelizer's next copy (section Commits), so no block sees half a map. A slot whose bin changes in that commit is marked restarted in that block (see the correlator).

Coefficient commits
~~~~~~~~~~~~~~~~~~~

The host stages 12 coefficients in ``COEF_DATA0`` to ``COEF_DATA11`` and writes the branch number to ``COEF_COMMIT``, which writes the 12 coefficients as one word of ``u_pfb_ram``. The filter bank needs two reads and one write for each sample, and the commit takes the next free cycle of the memory. A sample processed at the time of a commit uses either the old word or the new word, never a mix. Which one is free, so a test must not depend on the sample at which a commit takes effect. With ``PFB_MULTS`` at 8 and samples exactly 3 cycles apart the memory has no free cycle, so a commit then waits for the first wider gap.

Correlator
----------

The correlator watches every slot for the bootstrap's sync symbol. It keeps for each slot a history of 3-bit samples and a context of running sums and detector state, and takes one slot step every 5 cycles, so a block of 24 slots takes 120 cycles.

The steps follow a grid of 5 cycles that runs freely from the reset. With ``T`` the clk edge that samples slot 0 of a block on ``ch_*``, the step of slot ``s`` decides in the cycle after edge ``T + 19 + 5s + j``, where ``j`` (0 to 4) is the wait of slot 0 for the grid. ``j`` is the same in every block when blocks are 160 cycles apart (capture spacing 5), and changes from block to block at 128. The step uses the thresholds of the block's commit (section Commits) and ``PEND_TIMEOUT`` as it stands in the cycle before the decision, so a write of ``PEND_TIMEOUT`` served at edge S acts on every step that decides in the cycle after edge S + 1 or later. A record of the step reaches ``evt_valid`` after edge ``T + 21 + 5s + j``, and with the queue empty and ``evt_ready`` high it is taken at the next edge. A second record of the same step follows one cycle later. A start of the idle decoder is accepted in the cycle after edge ``T + 21 + 5s + j``, so the decode takes a ``QUALITY`` write served at that edge or earlier.

Time
~~~~

The channel-sample time ``n`` of a block is the number of blocks sent since the clk domain left reset, starting at 0. All slots share it. The timestamp of the records is ``n`` in 32 bits, which wraps after 2^32 blocks (about 716 s). The history position ``n mod 2688`` and the rotation phase ``n mod 2000`` are taken from the unwrapped count, so they are kept as counters of their own: 2^32 is not a multiple of either, and positions derived from the wrapped timestamp would jump at the wrap.

Gain and 3-bit samples
~~~~~~~~~~~~~~~~~~~~~~

Each slot has its own power-of-two gain, because 23 stations of unequal strength share one 10-bit capture, and one fixed scaling to three bits would round weak stations to zero. The context holds a level accumulator ``level`` (18 bits, reset 0). At each step, with the slot sample ``(i, q)``:

.. code-block:: text

   mean  = level >> 6
   g     = largest g in 0..8 with (mean << g) < 2048        (8 when mean = 0, 0 when mean >= 2048)
   level = (level + |i| + |q| - (level >> 6)) mod 2^18
   for each of i and q:
       v    = value << g
       code = sign(v) * min(3, (|v| + 256) >> 9)             (-3..3)

The gain uses ``level`` from before the update. No ``g`` meets the rule when ``mean`` is 2048 or more, and only a slot held at (-2048, -2048) takes ``level`` past 2^18 - 1, where it wraps. ``code`` is stored as a 3-bit two's complement number, I in bits 5:3 and Q in bits 2:0 of a 6-bit history sample. The rounding is symmetric about zero, so noise gives no constant offset that would correlate at every lag.

History
~~~~~~~

Each slot's history holds 2,688 samples in 64 words of 42 samples (252 of 256 bits) of delay memory ``u_dly_ram[s mod 6]``, words ``64 * (s div 6)`` to ``64 * (s div 6) + 63``. Sample ``n`` sits at position ``p = n mod 2688``, in word ``p div 42``, bits ``6 * (p mod 42) + 5`` down to ``6 * (p mod 42)``. Bits 255 to 252 are written as zero.

Running sums
~~~~~~~~~~~~

With ``s[n]`` the complex 3-bit sample of the slot at time ``n`` (zero for every position cleared since the reset), and ``a * conj(b) = (ai*bi + aq*bq) + j*(aq*bi - ai*bq)``, each step computes:

.. code-block:: text

   pca += s[n] * conj(s[n-2000]) - s[n-508] * conj(s[n-2508])       (C against A)
   pba += rot(n, s[n] * conj(s[n-492])) - rot(n-492, s[n-492] * conj(s[n-984]))   (B against A)
   energy += |s[n]|^2 - |s[n-508]|^2

   rot(t, z):  phi = t mod 2000
               c = round(64 * cos(2*pi*phi/2000)), d = round(64 * sin(2*pi*phi/2000))
               re = (z.re * c + z.im * d + 32) >> 6
               im = (z.im * c - z.re * d + 32) >> 6

``rot`` turns each product back by the frequency shift that A/321 gives the B part (one subcarrier, 1/2000 of a cycle a channel sample). Each sum stays exactly the sum over its window of terms recomputed from the stored history, because the term that leaves the window is computed again from the same stored samples. ``pca`` and ``pba`` are 16-bit two's complement for each of I and Q, and ``energy`` is 14 bits unsigned; none of them can overflow.

Detector
~~~~~~~~

.. code-block:: text

   mba = pba.re^2 + pba.im^2                 (30 bits)
   mca = pca.re^2 + pca.im^2
   sync_hit    = (mba << 8) > SYNC_THR * energy^2
   confirm_hit = (mca << 8) > CONFIRM_THR * energy^2

A threshold of 256 would stand for a perfect copy. Each slot also counts ``ca_age``, the steps since ``confirm_hit`` was last true (10 bits, saturating at 1023, reset and restart value 1023), updated at every step before the detector acts: zero on ``confirm_hit``, else one more.

The detector of each slot has four states.

.. list-table::
   :header-rows: 1

   * - state
     - action at each step
   * - fill
     - counts 2,508 samples. The step of the first block after the reset, or of the restart, counts as the first, so a slot that fills from step ``n`` searches from step ``n + 2508``.
   * - search
     - on ``sync_hit``: peak metric = ``mba``, peak time = ``n``, go to peak.
   * - peak
     - if ``mba`` > peak metric: peak metric = ``mba``, peak time = ``n``. Else, when ``n - peak time`` reaches 16: if ``ca_age`` is below 508, the sync peak is declared at peak time ``ts`` and the detector goes to confirm; otherwise it goes back to search without a record.
   * - confirm
     - if ``confirm_hit`` at any ``n`` from ``ts + 2984`` to ``ts + 3016``: confirmed, stay until ``ts + 3016``, then search. If ``n`` passes ``ts + 3016`` without it: the sync was false, go to search.

The sync peak is the end of the B part of the sync symbol, so the declaration comes 16 samples later. The following symbol's A part ends 3,000 samples (500 us) after it, where ``pca`` peaks, which confirms the bootstrap. The state before a restart is dropped.

The B part of every later symbol is also a shifted copy of part of that symbol, so ``pba`` peaks 984 samples into each of symbols 1 to 3 as well. Only the sync symbol has its C part 492 samples before its B part, so only there does ``pca`` peak 492 samples before ``pba``. At a confirm threshold of 0.25 the ``pca`` metric stays above it until about 240 samples before the true sync peak, and its last crossing lies about 730 samples before the later symbols' ``pba`` peaks. The ``ca_age`` rule keeps the first and rejects the others.

Slot restart
~~~~~~~~~~~~

A slot whose bin changes in a commit restarts in the first block of the new map: its detector goes to fill with a count of zero, its pending flag is cleared and a decode of that slot is aborted. The history and the running sums are kept, because they remain exact window sums. The old channel's samples leave the windows within the 2,508 samples of fill.

Decoder arbitration
~~~~~~~~~~~~~~~~~~~

Every decode has an age: the time at which its slot became pending if it was pending when the decode started, else its own sync time. A declared sync peak on slot ``s``, at time ``ts``:

#. starts the decoder if it is idle (event ``SYNC_DECODE``), and clears the slot's pending flag;
#. else, if ``s`` is the slot being decoded, logs event ``SYNC_PENDING`` and changes nothing else;
#. else, if ``s`` is pending and its age is older than the running decode's age, aborts the running decode (event ``DECODE_ABORT``, cause preempted), marks that slot pending with the age of the aborted decode, and starts ``s`` (event ``SYNC_DECODE``);
#. else marks ``s`` pending with age ``ts`` if it was not pending, and logs event ``SYNC_PENDING``.

A pending slot whose last sync peak lies more than ``PEND_TIMEOUT`` samples in the past is dropped (event ``PENDING_DROP``). A sync that is not confirmed aborts the decode that it started (event ``CONFIRM_FAIL`` with bit 0 set) and clears a pending flag that was set by that sync. When a slot's timeout and its failed confirmation fall in one step, the confirmation acts first, and a flag that it clears gives no ``PENDING_DROP``. A decode that the correlator aborts counts as ended at once, so a sync in a later step starts the decoder (``SYNC_DECODE``) as soon as ``dec_busy`` falls. With ``k`` stations whose bootstraps always collide, each is decoded at least once in ``k`` bootstraps, and an idle decoder serves any station.

A sync peak on the slot that is being decoded does not come from a real station, whose bootstraps are at least 50 ms apart while a decode takes about 1.6 ms, but a false sync can give one. The slot already holds the decoder and the new bootstrap cannot be decoded, so the sync is only logged (its ``SYNC_PENDING`` record carries the slot's own number). The decode runs on, the slot's age stays that of the decode, and the slot does not become pending. When the decode ends with ``DECODED`` the slot is neither decoding nor pending, and its next sync is treated as that of any other slot. The sync still counts as the slot's last sync peak, so if the decode is preempted, the slot becomes pending with the decode's age and its timeout runs from this sync. The sync's own confirmation window aborts nothing, because an earlier sync started the decode.

Symbol-0 copy
~~~~~~~~~~~~~

The decoder's reference for symbol 1 is the A part of the sync symbol, which has passed when the peak is declared. It is read from the history: the interpolator's outputs lie from ``ts - 2492 + 104/128`` to ``ts - 492 + 104/128`` (``start_0`` below), and each needs one sample before and two after its base, so the copy reads the words that hold samples ``ts - 2493`` to ``ts - 491``, at most 49 words from the word that holds ``ts - 2493``. The oldest of them is overwritten at ``ts + 195``, and the declaration comes at ``ts + 16``, so the copy has 179 blocks. Each lane serves the copy in the memory cycles that its slot steps leave free (23 of every 30).

Decoder
-------

The decoder works on one slot at a time and decodes symbols 1 to 3 of the bootstrap. For each symbol it resamples the A part to 6.144 Msps with a cubic Farrow interpolator, writes 2048 samples to ``u_sym_ram``, takes a 2048-point FFT in place, forms the cross spectrum with the previous symbol's spectrum in ``u_prev_ram`` and multiplies each active subcarrier by both symbols' PN signs (ATSC A/321, System Discovery and Signaling, section 5.2), takes the inverse FFT, finds the bin of largest magnitude, and judges the symbol in a second pass (section Decode quality check). With the cross spectrum formed as ``X[k] * conj(X[k-1])`` the peak lies at the negative of the relative cyclic shift, so the shift is ``(2048 - index) mod 2048``. A/321 sets the shift from the symbol's eight bits as ``M = 8 * G + 4``, where the bits are the Gray code of ``G``, and the shifts of successive symbols add.

Symbol 0 is read from the history (3-bit samples, scaled by 256), and symbols 1 to 3 from the live 12-bit slot samples. Output ``j`` (0 to 2047) of symbol ``k`` lies at channel position ``start_k + j * 125 / 128``, with

.. code-block:: text

   start_0 = ts - 2492 + 104/128
   start_k = ts + 3000*k - 1999          (k = 1..3)

Every value below is an integer, ``>>`` is an arithmetic shift (a floor division by a power of two), and I and Q are computed alike. The decoder's results must equal, bit for bit, the steps given here.

Interpolator
~~~~~~~~~~~~

The interpolator takes 2,003 samples ``x[0..2002]`` for each symbol: the history codes of samples ``ts - 2493`` to ``ts - 491`` times 256 for symbol 0, and the live samples ``ts + 3000*k - 2000`` to ``ts + 3000*k + 2`` for symbol ``k``. A history sample that was cleared reads as zero. Output ``j`` uses the four samples around base ``b`` and the fraction ``mu`` in units of 1/128, starting with ``b = 1`` and ``mu = 104`` for symbol 0 and ``mu = 0`` for the others:

.. code-block:: text

   e = x[b-1], c = x[b], f = x[b+1], l = x[b+2]
   c3 = (l - e) + 3*(c - f)                         (six times the cubic Lagrange coefficients)
   c2 = 3*(e + f - 2*c)
   c1 = 6*f - 2*e - 3*c - l
   v2 = (c3*mu + 128*c2 + 64) >> 7
   v1 = (v2*mu + 128*c1 + 64) >> 7
   y[j] = (v1*mu + 128*6*c + 32) >> 6               (12 times the interpolated sample)
   mu = mu + 125; if mu >= 128: mu = mu - 128, b = b + 1

The product ``v*mu`` may be formed from the bit pairs of ``mu`` in any grouping, because it is exact. Output ``j`` is written to word ``j`` of ``u_sym_ram`` as ``{0, y_I, y_Q}`` (flag bit 38 zero, 19 bits each).

Transform
~~~~~~~~~

The FFT is radix-2 in place on ``u_sym_ram``, one butterfly every four cycles, with one shift a pass (block floating point). Each word holds a flag (bit 38, carried unchanged) and two 19-bit components. A transform must equal:

.. code-block:: text

   forward: p = 10, 9, .. 0          inverse: p = 0, 1, .. 10
   s = 0
   for each pass, with d = 2^p:
       for butterfly n = 0..1023:
           i = ((n >> p) << (p + 1)) | (n mod d),   k = i + d
           e = (n mod d) << (10 - p)                (twiddle exponent, 0..1023)
           a = scale(A[i], s), b = scale(A[k], s)
           forward: A[i] = a + b,      A[k] = rot(a - b, e, -1)
           inverse: t = rot(b, e, +1), A[i] = a + t, A[k] = a - t
       s = smallest of 0..3 for which every component written in the pass is below 2^(16+s)
           in magnitude, else 3 (not applied after the last pass)

   scale(z, s):  each component (v + 2^(s-1)) >> s, unchanged for s = 0
   rot(z, e, g): C = round(65536 * cos(2*pi*e/2048)), S = round(65536 * sin(2*pi*e/2048))
                 re = (z.re * C - g * z.im * S + 2^15) >> 16
                 im = (g * z.re * S + z.im * C + 2^15) >> 16

``round`` rounds half away from zero, and ``S`` and ``|C|`` come from one table of ``round(65536 * sin(2*pi*i/2048))`` for ``i`` = 0 to 512. The forward transform reads the samples in natural order and leaves bin ``k`` in word ``bitreverse11(k)``, and the inverse transform reads that order and leaves its outputs in natural order. Its inputs stay below 2^16 in magnitude, so no component leaves 19 bits.

Normalisation
~~~~~~~~~~~~~

Before the spectrum of a symbol is used, and before the peak search, the components are brought to 16 bits with one shift for the whole transform output. ``L`` is the position of the highest one over the low 18 bits of every component, taken as ``v`` for ``v >= 0`` and as ``-v - 1`` for ``v < 0``, and

.. code-block:: text

   s = max(0, L - 11)
   x = limit((((v << 4) >> s) + 1) >> 1)            (limit holds the value to -32767..32767)

Cross spectrum
~~~~~~~~~~~~~~

The active subcarriers are ``k`` = 1 to 749 and -1 to -749 (bin ``2048 - k`` for negative ``k``). Chip ``c`` (0 to 748) of a symbol serves subcarriers ``749 - c`` and ``-(749 - c)``, and symbol ``n`` takes chips ``749*n`` to ``749*n + 748`` of the PN generator, which starts at its seed at the start of each decode (generator x^16 + x^15 + x^14 + x + 1, seed 0x019D for minor version 0, output bit r0, ATSC A/321, System Discovery and Signaling, section 5.2). A chip of one stands for the sign -1.

For every active subcarrier, ``u_prev_ram`` keeps the normalised spectrum ``P`` of the previous symbol with its chip in bit 38. For symbol ``n`` from 1 on, with ``X`` its own normalised spectrum:

.. code-block:: text

   P' = -P if the chips of X and P differ, else P
   re = (X.re*P'.re + X.im*P'.im + 2^14) >> 15          (17 bits)
   im = (X.im*P'.re - X.re*P'.im + 2^14) >> 15

The cross spectrum replaces the spectrum in ``u_sym_ram``, and every other bin (0 and 750 to 1298) is set to zero. ``P`` is then replaced by ``X`` and its chips. Symbol 0 only fills ``u_prev_ram``.

Peak search
~~~~~~~~~~~

The inverse transform of the cross spectrum is normalised as above, and the peak is the first index of the largest ``x.re^2 + x.im^2`` (0 to 2047). The symbol's bits are the Gray code of bits 10:3 of ``(2048 - peak) mod 2048``.

The decoded record carries the signaling bits of symbols 1, 2 and 3 in bits 23:16, 15:8 and 7:0, each right-aligned. The decoder holds a finished record in its own register until the event queue accepts it.

Decode quality check
--------------------

The decoder judges each symbol's inverse transform before it takes the symbol's bits, and rejects a symbol that shows no clear code peak. A carrier, a DC offset or a narrow spur that passes sync and confirm therefore ends in a ``DECODE_ABORT`` record with cause 3, not in a ``DECODED`` record with meaningless bits. The check came with release 1.1.

Second pass
~~~~~~~~~~~

After the peak search of each symbol ``k`` (1 to 3), the decoder reads the same 2048 outputs of the inverse transform again, normalised with the same shift as the peak search, and judges them:

.. code-block:: text

   p(j)       = x.re^2 + x.im^2                       (unsigned)
   d(j)       = min((j - peak) mod 2048, (peak - j) mod 2048)
   peak_power = p(peak)
   runner_up  = largest p(j) with d(j) > 520, or 0 when every such p(j) is 0
   pass       = (quality_shift == 0) or (peak_power > (runner_up << quality_shift))

The guard excludes the peak and 520 outputs on each side of it, cyclically, so 1,041 outputs are excluded and 1,007 judged. 520 is the length of the C part, so echoes within the guard interval do not count against a station. The shifted value is computed without truncation, and the comparison is strict, so an all-zero output fails at every shift but 0.

A Zadoff-Chu cross spectrum puts one peak far above every judged output. A carrier spreads its power over all outputs and noise leaves the largest output close to the next, so both give ``runner_up`` close to ``peak_power``. A noise-free DC offset interpolates to a constant whose only bin (0) is not an active subcarrier, so its inverse transform is all zero.

The second pass always runs, whatever ``quality_shift``, and takes 2,081 cycles a symbol in the RTL. With ``quality_shift`` at 0 its verdict is ignored, so the records equal those of a decoder without the check and only their timing moves.

QUALITY register
~~~~~~~~~~~~~~~~

``QUALITY`` (0x02C, bits 3:0 ``quality_shift``) is a register of its own because APB has no byte strobes and ``CTRL`` is written whole, so a field there would be set to 0 by every enable. Its reset value is 3 (see the derivation below), and 0 turns the check off. The decoder takes ``quality_shift`` in the cycle in which it accepts ``dec_start`` (state idle and ``dec_start`` high) and holds it for the whole decode. It takes a write served at the edge that opens that cycle or earlier, and a later write applies from the next decode.

Quality abort
~~~~~~~~~~~~~

The first symbol that fails ends the decode, and no later symbol is processed. The decoder then offers a ``DECODE_ABORT`` record (type 6) with the slot of the decode, the time ``ts``, cause 3 (no code peak) in bits 4:0 and the failing symbol (1, 2 or 3) in bits 9:8. Every other bit is 0. The record leaves by the same rule as ``DECODED``: it waits in the decoder's record register until that is free, and ``dec_busy`` stays high until it is stored, so a held wake-up is never overwritten. No ``DECODED`` record follows. The slot is then neither decoding nor pending, and its next sync is treated as that of any other slot. The block keeps no memory of rejections.

With ``X`` the clk edge that samples the symbol's last live sample (``ts + 3000*k + 2``) on ``ch_*``, the verdict on symbol ``k`` comes in the cycle after edge ``X + 98,178``, and the second pass takes 2,081 of those cycles. The decode's record reaches ``evt_valid`` six cycles after the verdict on its last symbol, so with the queue empty and ``evt_ready`` high it is taken at edge ``X + 98,185``. With the record register free, the decoder is idle again in these blocks (decoder unit testbench, slot 13):

.. list-table::
   :header-rows: 1

   * - end of the decode
     - capture spacing 4 (128 cycles a block)
     - capture spacing 5 (160 cycles a block)
   * - quality abort on symbol ``k``
     - ``ts + 3000*k + 769``
     - ``ts + 3000*k + 615``
   * - ``DECODED``
     - ``ts + 9769``
     - ``ts + 9615``

The block can move by one with the slot's position in the block. The model frees the decoder at these times (``DECODE_TAIL`` of 769 and 615 samples).

Requests that meet
~~~~~~~~~~~~~~~~~~

Every decode gives exactly one record. The outcomes below count cycles from ``v``, the cycle in which the last symbol of the decode is judged (section Decoder control), with the record register free. A correlator decision (a preemption, a bin-map restart or a failed confirmation of the decoded slot) in cycle ``v + 2`` or earlier still reaches the decoder by ``v + 4``. The same rules hold for a ``DECODED`` record, where release 1.0 could give two records for one decode when a preemption was decided in the two cycles before the store or in the cycle after it.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - preemption decided up to ``v + 2``
     - ``DECODE_ABORT`` cause 1 only. The cause-3 record is dropped, the preempted slot becomes pending with the decode's age, and the preempting slot starts, as in release 1.0.
   * - bin-map restart of the decoded slot up to ``v + 2``
     - ``DECODE_ABORT`` cause 2 only. The cause-3 record is dropped and the slot restarts.
   * - preemption or restart decided in ``v + 3``, ``v + 4`` (the cycle of the store) or ``v + 5``
     - the cause-3 record only. The would-be preempting sync gives ``SYNC_PENDING`` and its slot becomes pending, and waits for its next sync. A restarted slot restarts without a record.
   * - preemption or restart decided from ``v + 6`` on
     - the decode is over. A sync starts the idle decoder (``SYNC_DECODE``), and a restart finds no decode.
   * - quality abort while the record register holds a ``DECODED`` record (queue full)
     - the decoder stays in its finish state with ``dec_busy`` high and ``dec_ending`` low until the register is free, so the decode still counts as running and can be preempted or restarted, which drops the cause-3 record. Once the register is free the rows above apply, counted from the cycle after it frees. Neither record is lost or overwritten.
   * - write to ``QUALITY`` served at the edge that closes the cycle in which the decoder accepts ``dec_start``
     - the decode uses the old value and the next decode the new one

The model resolves time to blocks only. It ends a decode at the start of the block in which the decoder frees, before any sync or restart of that block, so a test case keeps such events out of that block.

Reset value
~~~~~~~~~~~

The reset value of ``quality_shift`` is derived from the bit-exact model, with the ratio ``peak_power / runner_up`` of every symbol judged. Stations must pass and every other input fail, each by at least a factor of two, so a shift ``s`` needs a ratio of at least ``2 * 2^s`` on every station symbol and at most ``2^s / 2`` on every other symbol. ``model/quality_table.py`` builds each input as a capture, finds its syncs with the model's channelizer and correlator, and runs the decoder at each sync with the check off. An input that gives no sync is judged at forced sync times. Its run gave:

.. list-table::
   :header-rows: 1

   * - input
     - decodes
     - symbols
     - smallest ratio
     - largest ratio
     - must
   * - every bootstrap with signalling symbols in the test cases, over the symbols that each case holds (``workload`` A and both of B, ``resets`` A, ``collide`` A and both of B)
     - 7
     - 11
     - 97.1
     - 56,900
     - pass
   * - a station at -20 dBFS with a tone 8 dB under it on one active subcarrier, 16 subcarriers drawn at random
     - 16
     - 48
     - 16.1
     - 101
     - pass
   * - a carrier alone in a slot (+0.25 and -1.10 MHz at -20 dBFS, +2.00 MHz at -32 dBFS), first two syncs each
     - 6
     - 15
     - 1.04
     - 1.97
     - fail
   * - a noise-free DC offset (a constant capture of 24 - 10j, bin 0)
     - 2
     - 5
     - 0 / 0
     - 0 / 0
     - fail
   * - noise-only slots (thermal noise at -50 dBFS, frame stand-ins at -14, -20 and -26 dBFS), forced syncs
     - 24
     - 72
     - 1.00
     - 2.01
     - fail
   * - the empty slots on each side of a station at -14 dBFS with two bootstraps, forced syncs
     - 8
     - 22
     - 1.02
     - 1.40
     - fail

A symbol whose outputs are all zero is listed as 0 / 0. It fails at every shift but 0, because ``0 > 0`` is false. The noise run (40,000 blocks) gave no sync on any of its 24 slots, and the station at -14 dBFS (27,000 blocks) gave none on the slots beside it, so their symbols were judged at forced sync times. The station with a tone found its sync at every position.

Shift 3 is the only value that meets both margins. Stations need a ratio of 16 and the smallest is 16.1, a factor of 2.02 over the threshold of 8. The others may reach 4 and the largest is 2.01, a factor of 3.98 under the threshold. The station with an in-band tone binds. Its tone lies on one subcarrier, so the tone's cross term is flat over all outputs, at about a sixth of the peak's amplitude for a tone 8 dB under the station (10^-0.8 of the station's power in one of 1,498 subcarriers). It sets ``runner_up`` and adds to or takes from the peak with its phase. Shift 2 would meet the noise margin by a factor of 1.99 only, and shift 4 the tone's by 1.01. The test cases' own stations pass at shift 3 by a factor of 12 or more.

Decoder time held by a carrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A carrier alone in a slot gives a sync every 3,037 samples (the same run, capture spacing 5). At the reset value every decode that it starts ends with cause 3 on symbol 1, 3,615 samples (0.60 ms) after its sync. The next sync falls within that decode and is only logged, so every second sync starts a decode, and the carrier holds the decoder 59.3% of the time, about three fifths. With ``QUALITY`` at 0 the same run holds it 79.0% of the time, with a ``DECODED`` record for every fourth sync.

Events
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - type
   * - 60:56
     - slot
   * - 55:24
     - time: the sync time ``ts`` of the record's sync, or for ``PENDING_DROP`` the time of the drop
   * - 23:0
     - bits

.. list-table::
   :header-rows: 1

   * - type
     - name
     - bits
   * - 1
     - ``SYNC_DECODE``
     - 0
   * - 2
     - ``SYNC_PENDING``
     - slot being decoded in 4:0
   * - 3
     - ``CONFIRM_FAIL``
     - bit 0: a decode was aborted
   * - 4
     - ``PENDING_DROP``
     - 0
   * - 5
     - ``DECODED``
     - symbol bits
   * - 6
     - ``DECODE_ABORT``
     - cause in 4:0 (1: preempted, 2: bin map changed, 3: no code peak, from release 1.1), failing symbol in 9:8 for cause 3. Every cause carries the slot and sync time of the aborted decode.

The event queue holds 8 records. A correlator record is stored only while the queue holds fewer than 7 records of either kind, so one entry is always left for the decoder. A correlator record that finds no free entry is dropped and counted in ``EVT_DROP``. The decoder's record waits in the decoder until an entry is free, so a decoded wake-up is never lost to informational records. When both offer a record in one cycle, the decoder's is taken first. ``evt_irq`` is high while the queue holds a record and ``CTRL.irq_enable`` is set, or while the error interrupt below is high.

Error interrupt
~~~~~~~~~~~~~~~

The host learns of correlator records dropped on a full queue (``EVT_DROP``) and of capture overruns (``OVERRUN``) from these counts. With ``CTRL.err_irq_enable`` (bit 2) set, either count that is not zero raises ``evt_irq`` as well, and the interrupt stays high until the host has cleared both counts or the bit. Bit 2 resets to 0, so a driver that never sets it sees the queue's interrupt alone. The error interrupt came with ECO 2 of release 2.1, a change of the metal layers only, and is part of the block's own RTL since release 3.0.

The error term is ``err_irq_enable && (EVT_DROP != 0 || OVERRUN != 0)``. Each count has a nonzero flag that is loaded at the same edges as the count: a reset clears it, a write-clear sets it to the event counted in that cycle, and any other event sets it. A count saturates, so it returns to zero only on a reset or a write-clear, and the flag equals ``count != 0`` at every edge. The term then needs no wide compare. A write-clear that meets an event of its count leaves the count at 1 (interface description, section Interrupt). ``rst_n`` clears the bit, both counts and both flags, and ``presetn`` changes none of them.

``evt_irq`` leaves the block from a register in ``host_top``, because the 256 ps inside the event outputs' budget at 833.3 ps (clocking, section Port budgets) cannot hold a gate and a wire across the host. The register's input is the OR of both terms as they will stand after the coming edge. The event queue forms the queue term from its next count and the next ``irq_enable``, and the register file forms the error term from the next ``err_irq_enable`` and the next values of both flags. ``evt_irq`` therefore changes at the same edge as the registers that its terms are made of, and after every edge it equals the OR of both terms taken from those registers.

Revision
--------

``ID`` reads 0x42535302: the block's name (0x425353) in bits 31:8 and the revision in bits 7:0. The revision names the register-level function that software sees: 0x01 is the function without the error interrupt, and 0x02 the function with it. Release 3.0 changes the clock and not that function, so it keeps 0x02, and the speed grade is the product's ordering code, not a register. A later change of release 3.0 on the metal layers takes 0x03. Each revision bit is taken from a pair of tie cells placed side by side, so a new revision costs only metal.

Unit interfaces
---------------

The units meet only in ``bss_top``, which also holds the ten memory wrappers and the two reset synchronizers. Every signal below is in the clk domain, and ``reset`` is the synchronized clk reset, active high.

Channel stream
~~~~~~~~~~~~~~

The channelizer drives ``stream_valid``, ``stream_block_start``, ``stream_slot``, ``stream_i``, ``stream_q``, ``stream_restart`` and ``stream_time`` to the correlator and the decoder. It carries exactly what leaves on ``ch_*``, two cycles earlier. ``stream_time`` is the block's channel-sample time ``n`` and holds for the whole sequence. ``stream_restart`` is high on the sample of a slot whose bin changed in the commit applied to this block.

``chan_ready`` and ``corr_ready`` rise when each unit's clearing is done and stay high until the next reset. The channelizer accepts capture samples only while both are high and ``cfg_enable`` is set. ``overrun`` is a one-cycle pulse for each dropped sample.

Commits
~~~~~~~

``commit_req`` is high from the serving edge of a ``COMMIT`` until the edge that ends the channelizer's one-cycle ``commit_ack``. The copy edge of a block ends step 29 of its output sequence and comes five clk edges before the edge that samples slot 0 on ``ch_*``, three before the stream's. When ``commit_req`` is high before it, the channelizer copies ``shadow_bin_map`` (slot ``s`` in bits ``5*s+4:5*s``), ``shadow_sync_thr`` and ``shadow_confirm_thr`` into its live registers at that edge, and ``commit_ack`` is high in the cycle after it. A ``COMMIT`` served at the copy edge itself is not in the copy, so ``commit_req`` stays high through that ``commit_ack`` and the request applies at the following block. ``live_sync_thr`` and ``live_confirm_thr`` go to the correlator, which takes them at its step of slot 0 of each block.

``coef_req`` is high with ``coef_branch`` and ``coef_word`` stable (coefficient ``t`` in bits ``18*t+17:18*t``) until the channelizer has written word ``32 + coef_branch`` and pulses ``coef_ack``.

Decoder control
~~~~~~~~~~~~~~~

The correlator pulses ``dec_start`` for one cycle with ``dec_slot`` and ``dec_sync_time`` (``ts``), which it holds until the next start, and only while ``dec_busy`` is low. ``dec_busy`` is high from the cycle after ``dec_start`` until the decode ends. A one-cycle ``dec_abort`` ends a decode without a record, and ``dec_busy`` falls at most 8 cycles later. To preempt, the correlator aborts, waits for ``dec_busy`` to fall, and then starts the new slot.

The host drives ``quality_shift`` (4 bits) to the decoder. The decoder drives ``dec_ending`` to the correlator, which registers it. Let cycle ``v`` be the one in which the decoder's last symbol of a decode is judged (its verdict on a failing symbol, or on symbol 3). The decoder goes to its finish state in ``v + 1``. Once its record register is free, ``dec_ending`` is high for four cycles (``v + 2`` to ``v + 5`` when the register is free at once), the record is stored at the end of ``v + 4``, and ``dec_busy`` falls in ``v + 5``. ``dec_busy`` thus falls 3 cycles later than in release 1.0 at the end of every decode, ``DECODED`` included. While the correlator sees ``dec_ending`` high it aborts nothing:

* a sync that would preempt the decode is logged as ``SYNC_PENDING``, and its slot becomes pending,
* a restart of the decoded slot restarts it without a ``DECODE_ABORT`` record,
* a failed confirmation of the decode's sync gives ``CONFIRM_FAIL`` with bit 0 clear.

A ``dec_abort`` in any cycle up to and including the cycle in which the record is stored drops the record, and ``dec_busy`` falls as for any abort.

The decoder reads history words for the symbol-0 copy through ``hist_req``, ``hist_lane`` (``s mod 6``) and ``hist_addr`` (``64 * (s div 6) + word``). It holds the request until the lane answers with a one-cycle ``hist_ack`` in the cycle it reads the memory, and ``hist_data`` (bits 251:0 of the word) arrives with a one-cycle ``hist_valid`` a fixed number of cycles later. Only one request is outstanding.

Records
~~~~~~~

``evt_valid`` and ``evt_ready`` of each unit follow the valid/ready rule of the event port: the data holds while valid is high and ready is low, and a record moves in a cycle with both high. The correlator offers types 1, 2, 3, 4 and 6, and the decoder types 5 and 6 (cause 3 only).

Within the host, the event queue drives the next value of the queue term and the one-cycle ``evt_drop`` that counts a dropped record, and the register file drives the next value of the error term. ``host_top`` registers their OR as ``evt_irq``. ``EVT_DROP`` and ``OVERRUN`` count at the edge that samples their one-cycle pulses (``evt_drop``, and ``overrun`` from the channelizer), and ``evt_irq`` takes the new error term at that same edge, so it is high in the cycle after the pulse.

Power
-----

The block has one supply, VDD, with its return VSS. Power is stated at the typical corner (TT, 0.7 V, 25 C) on the testbench's workload run, which carries bootstraps on several slots through decode at the 5-cycle capture spacing for 3.76 million ``clk`` cycles. The decoder is busy for about four fifths of that time. The run takes the same cycles at every clock. Figures of releases up to 2.1, named by their run, were taken at 1.06 GHz.

The activity comes from the workload on the RTL. The simulator records the switching activity of every net and array bit below the block's instance (``bss_tb.dut``) as SAIF, and ``flow/rtl_activity.py`` flattens its hierarchy into the dotted names that the final netlist keeps. The layout tool then maps it to the routed database by name:

* the output of every register takes the activity of the RTL bit whose name the register carries (``u_chan.u_pfb.coef_slot[206]`` for the flop ``u_chan.u_pfb.coef_slot[206]$_DFF_P_``), with the duty inverted at a QN output,
* the outputs of the memories and clock gates take those of the same pins in the RTL, which instantiates the same cells,
* every cell and clock pin below a clock gate takes the activity of the gated clock, and every other clock pin that of its clock,
* every input port takes its own.

Every register of the netlist finds its bit. The timer propagates the activity through the logic between these points, treating the inputs of each gate as independent. That overstates the switching of wide arithmetic, which is why the channelizer's multipliers and FFT draw about twice as much here as on the gate-level activity. Sign-off records the gate-level activity of the same workload on the final netlist of its run, and the table sets the power of each unit on that activity beside the make target's, matched by instance name. The simulator cannot record gate-level activity in useful time: on the final netlist it had not passed the first 534,000 cycles of the workload after 33 minutes. Cells take the TT Liberty views and the parasitics that the layout tool extracts from the routed wires.

The memories' Liberty views give every macro about 3.4 mW at 1.20 GHz from the energy of its clock pin, whatever its size, so they are not used for power. Each memory counts at its estimate instead: 3 mW for each 256x256, 2 mW for each 2048x39 and 1.5 mW for each 64x256, 25 mW in all. These figures are estimates.

Registers, clock gates and memory wrapper cells carry their unit in their instance names (``u_chan``, ``u_corr``, ``u_dec``, ``u_host``), and a memory wrapper's cells belong to the unit that the memory serves. The synthesized logic and the cells that the layout steps added (port, repair and hold buffers) carry no unit, so each belongs to the unit of the named cells that it drives, traced through any further unnamed cells. Scan inputs and scan enables do not count as loads, because the chains cross between units. A cell whose loads lie in several units or on scan paths alone, as in the reset and scan enable trees, counts as top level with the reset synchronizers. Every cell that drives a clock net counts as clock tree: the tree's buffers, the memories' clock buffers and the clock gates. The internal power of the registers' clock pins stays with their units.

.. include:: generated/power.inc

Both rails carry the whole current, because the block has one supply. The static drop is the layout tool's analysis of the routed grid on the make target's power, fed at the M7 feed points with the memories at their estimates. Its limit is 3% of the supply on each rail, 21 mV.

The floorplan derives a power budget of 4.3 mW for any 40 um square of the layout from sign-off's analysed drop and the drop limit (3.2 mW up to release 2.1, from a hand model of the grid's straps). ``make signoff`` judges the densest square on the gate-level activity of its own sign-off run and fails when it exceeds the budget (floorplan, section Static IR drop). The square lies in the channelizer's filter bank, over the east edge of ``u_pfb_ram``, and draws 3.17 mW there (run 16) and 3.01 mW at 1.20 GHz in release 3.0 (run 39). The table above, on the RTL activity, overstates that square at 8.47 mW and is given for comparison only, as is the layout tool's drop on it (2.46% on VDD and 2.47% on VSS). Sign-off's analysis on the gate-level activity gives 1.71% and 2.36%, and it is the one that judges the limit.

Sign-off's power check adds each memory's estimate to the power of its Liberty view, so its total counts the memories at about 55 mW in place of 25 mW (82.4 mW in all in run 16). Its static drop holds for that larger current.

Power on the gate-level activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A power change is judged by sign-off's power check, which records the gate-level activity of the same workload at every pin of the final netlist and gives the power of every placed cell. ``make power-breakdown`` sums that power by unit, with the rule above, by class of cell and by register group, and can set another run's figures beside it (``SIGNOFF_OUT`` names the sign-off run, ``BREAKDOWN_ODB`` its layout and ``COMPARE`` the other run's ``breakdown.json``). A register's clock gate is found by tracing its clock pin up through the clock tree's buffers and inverters. The breakdown fails on an input that it cannot read, on a layout whose cells differ from those of the power check, and on a register whose clock pin has no recorded activity.

.. include:: generated/power_breakdown.inc

Power reduction of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 must draw at most 77.0 mW in sign-off's power check, 5.6 mW under the 82.6 mW of release 1.1, with the memories clocked by ``clk`` directly as before. The breakdown of the folded base (run 21) sets where that can come from. The memories' 55 mW do not change. Of the 27.5 mW of logic and clock tree, the registers draw 15.7 mW and the clock tree 5.6 mW, while the combinational logic draws 4.8 mW and the hold buffers only 0.3 mW. A register that is clocked in every cycle draws about 1.2 uW even when its data holds, and about 0.4 uW behind a gate that is open one cycle in five, so nearly all of the saving must come from clocking fewer registers.

The plan gates groups of registers that share an enable through the ``clock_gate`` wrapper. Each gate is placed by the layout tool beside its registers, its test enable is ``scan_en``, and its enable is timed by sign-off as a gating check. The saving of a group is estimated as its registers times 0.9 uW times the share of cycles in which its gate is closed on the workload.

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - registers
     - expected saving
   * - channelizer
     - the filter bank's sample-rate stores (sample and coefficient slots, products, lane sums, accumulators), which carry a new sample once in five cycles, the FFT's operands, butterfly delay lines, twiddle stages and tail outside each block's burst, and the output sequencer's live map, restart flags and block time
     - 2,676 under 28 gates
     - 1.5 mW
   * - correlator
     - the six lane memory words, which are needed only in the cycle after a read, the lane schedules, the input buffer by slot, the step pipeline's groups by step cycle, the thresholds, the block time, the decision state, the rotation factors and the clearing sequencer
     - 3,026 under 57 gates (3,041 in the RTL)
     - 2.3 mW
   * - decoder
     - the groups that load on a valid bit, a phase of the FFT's butterfly, a stream sample or once a decode (start, record, source, interpolator, FFT and spectrum)
     - 1,466 under 24 gates (1,513 in the RTL)
     - 1.0 mW
   * - host
     - the event queue's entries, the staged coefficients, the bin map, the thresholds, the timeout, both counts and the held read data
     - 953 under 50 gates
     - 0.8 mW

Register counts are those of the placed netlist, which lacks a few constant or unread bits of the RTL. The savings use the estimate above and leave out the removed multiplexers, the leaf buffers below closed gates and the multipliers whose inputs now hold still.

Registers with a load enable lose their recirculating multiplexers with the gate. The leaf buffers of the clock tree below a closed gate stop switching too, which adds to the saving, because the ungated part of the tree draws about 4 mW. Where a multiplier's inputs are registers behind such a gate, its inputs hold still between the cycles that use its result, so its switching power falls as well.

A group is gated only where its enable comes from a register, or through a few gates from registers, because the gate sits a gate and a buffer above its registers in the tree and its enable must arrive that much earlier. The correlator's event registers and the detector's run registers, whose enable is the late detection decision, and the second pass's ``runner_up`` keep their multiplexers (design review, row P2). Other groups stay on ``clk`` because their enable comes from a port, another unit or a late compare (the capture port registers, the correlator's block position counters, the second pass's ``best`` and ``peak``), because they load in nearly every cycle (the correlator's squares and metric, the butterfly's multiplier stages, and the decoder's spectrum stages, whose gate would also delay the launch of the decoder's worst paths), or because fewer than about 8 registers share their enable. Every gate whose registers take the synchronous reset has the reset in its enable (row P1). The gates are listed in the clocking chapter, section Clock gates.

The memories keep their direct clock, because their models carry the same clock-pin energy with chip enable low, and a gated memory clock would lower the figure with no model behind it. Each memory is clocked ahead of its registers instead, which lets hold at its inputs be met with far fewer buffers. That saves area and about 0.2 mW at most. Leakage is 0.02 mW at TT, so a change of threshold voltage saves nothing there.

Known limits
------------

A carrier, a DC offset or a narrow spur in a slot correlates with itself at every lag, so it passes both the sync and the confirm test and gives a sync and a confirmation about every 3,020 to 3,050 samples (in the model's narrowband cases: 3,032 to 3,053 samples apart for a carrier, 3,017 for a constant input). The same was seen once in an empty slot next to a station at -14 dBFS, from the station's band edge leaking through the filter bank. The test cases keep empty bins away from stations.

With the decode quality check off (``QUALITY`` at 0, or release 1.0) every decode that such a slot starts ends in a ``DECODED`` record with meaningless bits. At the reset value of ``QUALITY`` it ends in ``DECODE_ABORT`` with cause 3, but the slot still gives ``SYNC_DECODE`` and ``SYNC_PENDING`` records and holds the decoder about three fifths of the time, and the block does not take it out of service by itself. The host should take a slot that keeps giving cause 3 out of service with the bin map.

The check passes a station with an in-band tone 8 dB under it by a factor of two only. A stronger tone, or a weaker station with more noise beside the same tone, can make a station fail that the decoder would decode with the check off. Noise that reaches a ratio of 8 would be decoded as with the check off, and none of the 72 noise symbols of the derivation came within a factor of 3.98 of it.
