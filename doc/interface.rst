Interface specification
=======================

The CCA engine takes four receive chains of 10-bit complex samples at up to
one sample in three core cycles, and returns one 52-bit clear-channel word per
FFT frame of 16 samples. This note gives everything that can be seen at the
ports and registers of ``cca_top`` and of its two partitions, with the
arithmetic of the datapath to the bit. The Python reference model in
``model/`` implements exactly these rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - core clock, 1.2 GHz (833 ps) in ``func`` and ``bist``, 100 MHz in ``shift``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk`` except in ``shift``
   * - ``rst_n``
     - core reset, active low, synchronous, synchronized to ``clk`` in the top
   * - ``presetn``
     - APB reset, active low, synchronous, synchronized to ``pclk`` in the top

Each reset passes a two-flop synchronizer in the top. Every partition input,
the reset included, has one register stage inside the partition.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``rx<c>_i``, ``rx<c>_q`` (c = 0 to 3)
     - in
     - 10 each
     - south
     - chain c sample, two's complement
   * - ``rx<c>_valid``
     - in
     - 1
     - south
     - chain c sample strobe, at most one in three cycles, no backpressure
   * - ``cca_word``
     - out
     - 52
     - north
     - clear-channel word, valid with ``cca_valid``
   * - ``cca_valid``
     - out
     - 1
     - north
     - one-cycle strobe per word
   * - ``pclk``, ``presetn``
     - in
     - 1
     - north
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - APB response
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - core clock and reset
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in ``func`` and ``bist``
   * - ``bist_mode``
     - in
     - 1
     - north
     - static, 1 switches every memory to its BIST collar
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_CHAINS``
     - north
     - scan chains of all three levels, outputs tied low until stitching

``TOP_SCAN_CHAINS`` is 4 x 8 (channelizers) + 4 (detector) + 3 (top) = 39.
A scan shift leaves every register with shifted data, the register file's
contents and the detector's hangover bits and configuration flags included.
Both resets must follow it together, as at power-up (section "Reset
behaviour"), before functional traffic. A core reset alone keeps the register
file's shifted contents and sends them to the detector as its first
configuration, and either reset alone leaves the aligner's shifted sets in
place.

Partition ports
---------------

``channelizer``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - core clock, registered core reset
   * - ``sample_i``, ``sample_q``, ``sample_valid``
     - in
     - 10, 10, 1
     - south
     - aligned sample from the top's aligner
   * - ``ready``
     - out
     - 1
     - north
     - memory zero-fill done, samples accepted. A sample is taken when
       ``ready`` is 1 in the cycle after it is driven
   * - ``metric_valid``, ``metric_subchannel``
     - out
     - 1, 4
     - north
     - metric strobe and subchannel index
   * - ``metric_corr_re``, ``metric_corr_im``
     - out
     - 20, 20
     - north
     - window correlation C, signed
   * - ``metric_power``, ``metric_energy``
     - out
     - 20, 20
     - north
     - window power P and running 4 us energy E, unsigned
   * - ``bist_mode``
     - in
     - 1
     - north
     - collar select, static
   * - ``bist_cmd_valid``, ``bist_cmd_write``, ``bist_cmd_data``, ``bist_cmd_addr``
     - in
     - 1, 1, 1, 8
     - north
     - March command: operation, write or read, data polarity, word
   * - ``bist_clear``
     - in
     - 1
     - north
     - clears the sticky fail flags at a BIST start. It is given with no read
       in flight, and a read within 24 cycles before it may leave its flag
       set or clear
   * - ``bist_fail``
     - out
     - 6
     - north
     - sticky fail flag per memory, bit order as in the BIST map
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north
     - scan

``detector``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - core clock, registered core reset
   * - ``metric<c>_valid`` ... ``metric<c>_energy`` (c = 0 to 3)
     - in
     - 85 per chain
     - south
     - the channelizer metric buses, names as at the channelizer
   * - ``cfg_valid``
     - in
     - 1
     - north
     - one-cycle strobe: new configuration below
   * - ``cfg_chain_mask``
     - in
     - 4
     - north
     - chains summed and checked
   * - ``cfg_pd_threshold``
     - in
     - 16
     - north
     - packet-detect threshold
   * - ``cfg_power_floor``, ``cfg_ed_threshold``
     - in
     - 22, 22
     - north
     - power floor and energy-detect threshold
   * - ``cfg_pifs_frames``
     - in
     - 12
     - north
     - PIFS in frames
   * - ``cfg_primary``
     - in
     - 4
     - north
     - primary subchannel index
   * - ``cca_word``, ``cca_valid``
     - out
     - 52, 1
     - north
     - word and strobe, to the top's report register
   * - ``align_error``
     - out
     - 1
     - north
     - sticky: enabled chains' metrics were out of step
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - north
     - scan

Datapath arithmetic
-------------------

Notation. ``rnd(x, s)`` is ``floor((x + 2**(s-1)) / 2**s)`` (add half, then
arithmetic shift right). ``sat(x, w)`` clamps a signed value to the
symmetric range ``[-(2**(w-1)-1), 2**(w-1)-1]``, so a w-bit part never holds
its most negative code. ``>>`` is an arithmetic (floor) shift. Complex
values are pairs of integers, and every operation applies to both parts.

Samples and frames
~~~~~~~~~~~~~~~~~~

Accepted samples of one chain are numbered n = 0, 1, 2 ... from the first
sample that the channelizer accepts after its zero-fill. Sample n belongs to
frame ``m = n // 16`` and enters branch ``b = n % 16``.

Polyphase filter
~~~~~~~~~~~~~~~~

The table ``coef[b][t]`` (16 x ``TAPS`` signed 16-bit values) is generated by
``model/tables.py`` into ``rtl/channelizer_tables_pkg.sv`` and read there with
``coefficient(TAPS, b, t)``. The prototype ``h`` has N = 16 x ``TAPS`` taps,
a sinc with its cutoff at half a subchannel (10 MHz, fs/32) under a Kaiser
window with beta 6, centred at c = (N - 1) / 2:

::

   w[i]   = I0(6 sqrt(1 - ((i - c) / c)²)) / I0(6)
   h[i]   = floor(K w[i] sinc((i - c) / 16) + 1/2)      for i = 0 .. N-1

``sinc(x)`` is sin(pi x) / (pi x), with sinc(0) = 1, and I0 is the modified
Bessel function of order zero. K makes the unrounded products
``K w[i] sinc((i - c) / 16)`` sum to a DC gain of 16 x 512 x 56, so a tone at
a subchannel centre gives ``|z| = 56 |x|``. Branch b takes
``coef[b][t] = (-1)^t h[16 t + 15 - b]``, which puts ``h[0]`` on the newest
sample of a frame and negates the odd taps (the half-bin shift).

::

   acc    = sum over t = 0 .. TAPS-1 of coef[b][t] * x[n - 16 t]    (x = 0 before n = 0)
   f      = sat(rnd(acc, 9), 16)

``|acc|`` stays below 2**25 for every ``TAPS`` and any input (26-bit signed).
The shift is 9 because the gain of a branch is close to its largest
coefficient. With a shift of 10 a 16-bit table could give f no more than
about 2**14 for a full-scale tone, and the top bit of f, r and z would go
unused.

Half-bin rotation
~~~~~~~~~~~~~~~~~

``rot[b]`` is a complex constant of 16-bit parts, ``ROT_RE[b]`` and
``ROT_IM[b]`` of the tables package: 2**14 exp(-j pi b / 16), each part
rounded half up.

::

   r      = sat(rnd(f * rot[b], 14), 16)       (full complex product, then per part)

FFT
~~~

Radix-2² decimation-in-frequency, 16 points, over ``r`` of one frame in branch
order. Butterflies are exact (no rounding). The only rounding is the twiddle
stage between the two radix-2² stages, with the constants ``tw[e]`` of the
tables package (``TW_RE[e]``, ``TW_IM[e]``, 2**14 exp(-j 2 pi e / 16) rounded
the same way):

::

   stage 1: index n = 8 n1 + 4 n2 + n3, k1, k2 in {0, 1}
            u[k1, k2, n3] = sum over n1, n2 of r[8 n1 + 4 n2 + n3] (-1)^(n1 k1) (-j)^(n2 k1) (-1)^(n2 k2)
   twiddle: v = rnd(u * tw[n3 (k1 + 2 k2)], 14)    (19-bit parts, no saturation needed)
   stage 2: n3 = 2 n3a + n3b, k3, k4 in {0, 1}
            X[k1 + 2 k2 + 4 k3 + 8 k4] = sum over n3a, n3b of v[k1, k2, 2 n3a + n3b] (-1)^(n3a k3) (-j)^(n3b k3) (-1)^(n3b k4)
   output:  z = sat(rnd(X, 4), 16)

The FFT streams: the bins of frame m leave in bit-reversed order
(k = 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15) while frame m+1
enters. A bin k belongs to subchannel ``s = SUBCHANNEL_OF_BIN[k]`` from the
tables package. Subchannels are numbered from the lowest frequency: subchannel
0 covers -160 to -140 MHz and subchannel 15 covers +140 to +160 MHz.

With the negated odd taps and the rotation by exp(-j pi b / 16), bin k is
centred at (k + 1/2) x 20 MHz, wrapped into -160 to +160 MHz, so
``SUBCHANNEL_OF_BIN[k] = (k + 8) % 16``. Bin k of frame m also carries a
factor (-1)^m, which cancels in the correlator's products and squares. A
steady tone at a subchannel centre leaves the energy of every other
subchannel at least 58 dB lower for every ``TAPS``.

Full scale at the input is a complex magnitude of 511, the largest that keeps
both parts in range at every phase. A full-scale tone at a subchannel centre
gives parts of z up to 28,614 (1.2 dB below 32,767). A full-scale training
field (the 20 MHz short training field of Wi-Fi moved to one subchannel)
peaks at 28,825 in f, 28,738 in r and 28,191 in z over ``TAPS`` 6 to 12.
A full-scale tone or training field saturates none of f, r and z. f
saturates also with one part alone at full scale where the signs follow a
branch's coefficients.

A training field has subcarriers out to 8.1 MHz from its centre, and its
energy leaks into each neighbouring subchannel 25 dB lower at ``TAPS`` 6,
30 dB at 8 and 45 dB at 12. The leak is periodic as well, so packet detect
can fire on a neighbour when the leak is above the power floor. With four
chains, ``TAPS`` 8 and the register defaults, a full-scale training field sets
packet detect on both neighbours, and one 10 dB below full scale sets it on
its own subchannel alone.

Correlator
~~~~~~~~~~

For subchannel s and frame m, with ``d = z[m-16]`` of the same subchannel
(0 for m < 16):

::

   prod   = z * conj(d)                                  (32-bit parts)
   tc     = rnd(prod, 14)                                (19-bit signed parts)
   tp     = rnd((|z|² + |d|²) >> 1, 14)                  (18-bit unsigned)
   te     = rnd(|z|², 12)                                (19-bit unsigned)
   C      = C + tc - tc_leaving                          (23-bit signed parts)
   P      = P + tp - tp_leaving                          (23-bit unsigned)
   E      = te                 if m % 80 == 0
          = min(E + te, 2**23 - 1)  otherwise

``tc_leaving`` and ``tp_leaving`` are the stored terms of frame m-32 (0 for
m < 32). The stored term and the added term are the same rounded value, so the
sums never drift. The power term averages the current and the lagged sample,
so each part of ``tc`` is at most ``tp`` and ``|C|`` never exceeds ``P`` by
more than the rounding of 32 terms.

The energy term has four times the resolution of the power term so that E
can reach its saturation. At 2**-14 a term is at most 2**16 while z stays
within 2**15 in magnitude, and 80 of them could never fill 23 bits. At
2**-12 a full-scale tone saturates E within 46 frames of an interval.

Metric fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - value
     - LSB weight (z LSB squared)
   * - ``metric_corr_re``, ``metric_corr_im``
     - 20 signed
     - ``C >> 4``
     - 2**18
   * - ``metric_power``
     - 20 unsigned
     - ``P >> 3``
     - 2**17
   * - ``metric_energy``
     - 20 unsigned
     - ``E >> 3``, saturates at 2**20 - 1 with E
     - 2**15

C is carried at twice the LSB of P. One metric leaves per accepted sample once
the pipeline holds frame 0, starting with bin 0 of frame 0. Slot j of frame m
(bin ``BIT_REVERSED[j]``) leaves the FFT with sample 16 m + 15 + j, so n
samples give n - 15 metrics. Metric frame m of
every channelizer holds the 16 bins of input frame m.

Memories
~~~~~~~~

All six memories are zero-filled after every core reset, in 256 cycles, and
only then is ``ready`` set and are samples accepted. Each single-port memory
is written in the cycle after its own read, so the accesses of two samples
never meet at any spacing of three cycles or more.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - word
   * - delay line
     - ``fakeregfile_64x64``
     - branch b, words 4b to 4b+3, three samples of 20 bits ({I, Q}) a word
   * - lag
     - ``fakeram7_256x32``
     - address {s, m % 16}, {z I, z Q} of 16 bits each
   * - product bank 0 and 1
     - ``fakeram_256x64``
     - bank (m >> 4) % 2, address {s, m % 16}: {tc re, tc im, tp}, 19 + 19 + 18 bits
   * - running sums 0
     - ``fakeregfile_32x46``
     - word s: {C re, C im}, 23 + 23 bits
   * - running sums 1
     - ``fakeregfile_32x46``
     - word s: {P, E}, 23 + 23 bits

Detector
~~~~~~~~

Per subchannel s of metric frame m, over the chains enabled in the detector's
mask (22-bit sums):

::

   Cs = sum of metric_corr   Ps = sum of metric_power   Es = sum of metric_energy
   raw = (Ps > power_floor) and ((Cs_re² + Cs_im²) * 2**18 >= pd_threshold * Ps²)
   pd = raw or (H[s] and not first)
   H[s] = raw                  after frame m
   Ed[s] = Es                  at the end of frame m if m % 80 == 79
   ed = (Es >= ed_threshold) or (Ed[s] >= ed_threshold)    (Ed as before this frame)
   busy = pd or ed
   idle[s] = 0 if busy, else min(idle[s] + 1, 4095)

``pd_threshold`` is the threshold on ``|C|² / P²`` in units of 2**-16. The
factor 2**18 is 2**16 for the threshold times 4 for the LSB of C.

Packet detect holds over one frame. ``raw`` is the packet-detect condition of
the frame, and the hangover bit ``H[s]`` keeps the raw condition of the last
frame in which the subchannel's metric was taken, so a subchannel whose
condition held in frame m-1 reports ``pd`` in frame m too. A preamble whose
correlation dips below the threshold for one frame is therefore not reported
idle between. Busy, the idle counter, the puncturing bit and the primary
bits all follow the reported ``pd``. Energy detect has no hangover.

``first`` is 1 in the first frame under a new configuration, so a hangover
never carries from one configuration into the next. Every configuration
transfer starts a new configuration, also one that changes no value, so a
write of any RW register (a PIFS or PRIMARY write as well) drops a hangover
that falls in the first frame after it. That frame is the one whose first
metric reaches the detector after the transfer's values were taken into the
detector's applied copy, and it ends with its sixteenth metric, dropped or
not.

Each subchannel holds the state below from one of its metrics to the next.
Only an accepted metric of a configured frame writes it.

.. list-table::
   :header-rows: 1

   * - state
     - bits
     - reset
     - value written
   * - ``pd`` bit
     - 1
     - 0
     - the reported ``pd``, hangover included
   * - ``ed`` bit
     - 1
     - 0
     - ``ed``
   * - puncturing bit
     - 1
     - 0
     - ``busy or idle[s] < pifs_frames``, never masked for the primary
   * - hangover ``H[s]``
     - 1
     - 0
     - ``raw``
   * - idle count ``idle[s]``
     - 12
     - 0
     - ``idle[s]`` as above
   * - completed energy ``Ed[s]``
     - 22
     - 0
     - ``Es``, in frames with m % 80 == 79 only

After the last bin of a frame the word is issued:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - packet-detect busy ``pd``, bit s for subchannel s
   * - 31:16
     - energy-detect busy ``ed``
   * - 47:32
     - puncturing bitmap: ``busy or idle[s] < pifs_frames``, with ``idle`` as updated for frame m (not idle for PIFS), and 0 for the primary p
   * - 48
     - primary 20 busy: busy of subchannel p
   * - 49
     - primary 40 busy: any busy in subchannels ``2 (p // 2)`` to ``2 (p // 2) + 1``
   * - 50
     - primary 80 busy: any busy in ``4 (p // 4)`` to ``4 (p // 4) + 3``
   * - 51
     - primary 160 busy: any busy in ``8 (p // 8)`` to ``8 (p // 8) + 7``

The word's bits for subchannel s are its stored bits after the frame. The
puncturing bit uses ``idle[s]`` as updated in the same frame. The primary
20 MHz subchannel is never punctured, so bit 32 + p of the word reads 0 for
the frame's primary p, and the primary's state is in bit 48. The mask is
applied as the word is assembled, with the frame's primary, and the stored
puncturing bits are never masked. Bit 48 is the primary's busy alone, so an
idle time below PIFS on the primary does not show in the word.

Word m reflects metric frame m. A new configuration is applied by the
detector at the next frame boundary, so one word never mixes settings. The
detector takes the latest configuration that reaches its ports after the last
metric of a frame and at least two cycles before the first metric of the
next. One that arrives later applies from the frame after.

If the enabled chains' metric strobes or subchannels differ in a cycle, that
cycle's metrics are dropped and ``align_error`` is set until the next core
reset. A dropped cycle still counts towards its frame, and its subchannel
keeps its state, so the word shows the bits of the last frame that wrote
them. In the first frame of a configuration these can be the earlier
configuration's bits, and the kept hangover bit carries the earlier packet
detect into the second frame. In the first configured frame after a core
reset they are the reset values, so the subchannel reads neither busy nor
punctured, and a dropped primary counts as idle in bits 48 to 51. Each of
these words needs an alignment error, and ``align_error`` is already set
when the word is issued. With no chain enabled, chain 0's strobe counts the
frames and every sum is zero.

First configuration after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset sets every field of the detector's applied configuration to 0
(chain mask, packet-detect threshold, power floor, energy-detect threshold,
PIFS and primary) and clears the new-configuration flag. The detector counts
metric frames from frame 0 after the reset, frames without a configuration
included, so m % 80 stays in step with the channelizers' 80-frame energy
interval. Until the first configuration is applied the mask of 0 enables no
chain. Chain 0's strobe then counts the frames, no chain is checked and
every sum is zero. ``align_error`` can't be set before the first configured
frame, and a chain other than 0 that strobes alone counts no frame.

A frame is configured when its first metric reaches the detector's ports at
least two cycles after a configuration has been taken there since the core
reset. Frames before the first configured frame leave every subchannel's
state at its reset values and issue no word. The first word after a core
reset is therefore that of the first configured frame, which has ``first``
set. Words keep their frame numbers counted from frame 0, so the first word
can be word 1 or later. The rule holds for each frame, not each cycle. Every
metric carries its frame's configured flag through the packet-detect
pipeline, so a metric of an earlier frame whose state write falls after the
configuration has been applied still writes nothing.

At the detector's ports a core reset ends one cycle after ``rst_n`` rises,
because the input registers clear with the registered reset. A ``cfg_valid``
or metric strobe in a cycle with ``rst_n`` low, or in the first cycle with
``rst_n`` high, is ignored. An ignored configuration is lost, so no word is
issued until another one is taken, and an ignored metric counts towards no
frame. From the second cycle with ``rst_n`` high every strobe is taken, and
a configuration taken then applies from frame 0 when the first metric comes
at least two cycles after it. In the top the crossing leaves reset with the
detector's ``rst_n``, and its first transfer reaches the detector in the
second cycle at the earliest.

Release 1.3 differs in these frames alone. They wrote the subchannel state
under the zero configuration, where every ``ed`` is 1 because the threshold
is 0, so they left the ed and puncturing bits of each subchannel set. A
subchannel dropped in the first configured frame then showed those bits.
With subchannel 3 dropped, a trial word read ``c907890781040`` in release
1.3, where this release and the model give ``8907090701040`` (the ed and
puncturing bits of subchannel 3, and primary 80 busy). Only the detector's
own ports can show the difference, because the top takes samples only once
a configuration has arrived, so frame 0 is always configured there.

Input aligner
-------------

Each chain has a two-deep buffer. The chains that take part in sets are the
members. A set is released when every member holds a sample, and released
sets are at least three cycles apart. A released set goes to all four
channelizers. Members give their oldest sample and the other chains give
zero, so every channelizer stays in step whatever the mask. With no member
no set is released. Cycles in this section are counted at the aligner, one
cycle after the ports.

The aligner forms and releases sets whether or not the core takes them, so
it knows in every cycle where sets begin. The core takes the sets released
while it is ready (``STATUS`` bit 0) and ``bist_mode`` is 0, and sets released
at other times are dropped whole. The first set after the core turns ready
therefore holds one sample number on every member, and under continuous
traffic the core takes samples again within one sample interval of turning
ready (four cycles at 320 Msps). The members, their buffers, the aligner's
mask and the set timing are cleared only by both resets together (section
"Reset behaviour").

The aligner's mask is the core's copy of ``CHAIN_MASK``. After a core reset
the aligner keeps the mask that it had until the configuration has arrived
again. Clearing a chain's mask bit takes the chain out of the members at once
and empties its buffer, so a dead chain can be masked out at any time. A
chain whose bit is set joins at a set boundary, with the first of its
samples that arrives in a cycle in which one of these holds:

* The members hold no sample. Members whose samples arrive in that same
  cycle don't count as holding. The chain starts or joins the set that
  begins in that cycle.
* The members' oldest held sample arrived in the cycle before. The chain
  joins that set, whose release waits for it.
* The members' held set is released in that cycle. The chain starts the next
  set.

Its samples before then are dropped, and no alignment error is set for them.
A joining chain is thus taken to be within one cycle of its set. In traffic,
a chain two cycles behind joins one set late, and a chain two cycles ahead
joins one set early where the members' samples come three cycles apart. The
alignment error then shows at the next pause in traffic. These cases arise
only for a chain whose bit is set while traffic runs, because a start after
a pause is common to every enabled chain.

A cycle of pause is one in which no sample of an enabled chain arrives and no
member holds a sample. In every cycle that follows four cycles of pause, each
chain whose bit is set becomes a member, from the next cycle on. Both resets
together leave the aligner as after four cycles of pause. Chains that start
after such a pause, at power-up, after both resets, after ``CHAIN_MASK``
bits are set while the chains are paused, or when traffic resumes, are
therefore all members from their first samples, and their sets hold one
sample number on every chain for any skew of up to two cycles. At one sample
in three or four cycles, continuous traffic leaves at most two cycles of pause
in a row, so only the joining rule applies there. At longer intervals a gap
between samples can be such a pause, and it changes nothing for chains that
are already members. An enabled chain that
doesn't send becomes a member after a pause too, and then every set waits for
it and is dropped as beyond the tolerated skew, with the alignment error:
mask such a chain out.

Chain skew of up to two cycles among the members is tolerated. If the oldest
sample of a member has waited three cycles while another member has none,
the oldest sample of every member is dropped. A sample that arrives at a full
buffer is dropped. A buffer is full when it holds two samples and no set
leaves it in that cycle. A chain that sends two samples less than three
cycles apart holds both, and once the first has left with a set, the second
waits under the same rule from its own input cycle. If the other members'
next samples come three cycles after it, it is dropped. Each of these drops
sets the alignment error (``STATUS`` bit 1) when it happens while the core is
ready and ``bist_mode`` is 0.

Register file
-------------

APB, 32-bit, ``pclk``. Zero wait states outside an APB reset. Unmapped
addresses answer with ``apb_pslverr`` and change nothing. An address is mapped
when it is word aligned and at most 0x028. Writes to read-only registers are
ignored without an error, and write-only registers read as zero.

``presetn`` passes a two-flop synchronizer in ``pclk``. With E1 the first
rising ``pclk`` edge at which ``presetn`` is low and En the last, the register
file and the APB side of the crossings are in reset at the edges E3 to En+3,
and ``apb_pready`` is low at those edges. For a reset of two edges it is
low at E3, E4 and E5 and high again at E6. At the port:

* A transfer with ``apb_psel`` and ``apb_penable`` still high at En+3 completes
  at En+4 or later, on the register file out of reset. A write that waits
  through the reset therefore lands, and the core ends with its value.
* A transfer that completes at E1 or E2 is taken before the reset acts, and
  the reset then returns the register file to its defaults. A write there is
  lost, and the core receives the defaults.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0xCCA70004
     - block identifier 0xCCA7 (31:16) and RTL revision (15:0)
   * - 0x004
     - ``CHAIN_MASK``
     - RW
     - 3:0
     - 0xF
     - enabled chains
   * - 0x008
     - ``PD_THRESHOLD``
     - RW
     - 15:0
     - 0x4000
     - packet-detect threshold on ``|C|²/P²``, units of 2**-16
   * - 0x00C
     - ``POWER_FLOOR``
     - RW
     - 21:0
     - 0x000040
     - packet detect needs P strictly above this
   * - 0x010
     - ``ED_THRESHOLD``
     - RW
     - 21:0
     - 0x010000
     - energy-detect threshold
   * - 0x014
     - ``PIFS_FRAMES``
     - RW
     - 11:0
     - 500
     - PIFS in frames (25 us at 50 ns a frame)
   * - 0x018
     - ``PRIMARY``
     - RW
     - 3:0
     - 0
     - primary subchannel
   * - 0x01C
     - ``STATUS``
     - RO
     - 2:0
     - 0
     - bit 0 core ready, bit 1 alignment error (aligner or detector), bit 2 configuration transfer in flight
   * - 0x020
     - ``BIST_CTRL``
     - WO
     - 0
     - 0
     - write 1 to start a BIST run
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - 2:0
     - 0
     - bit 0 running, bit 1 done, bit 2 any fail
   * - 0x028
     - ``BIST_FAIL``
     - RO
     - 23:0
     - 0
     - fail bit per memory, as in the BIST map

The revision in ``ID`` bits 15:0 reads 0x0001 in releases 1.0 to 1.3, although
release 1.2 changed the hangover and primary rules of the word. From 0x0002
(release 1.4) on it is incremented with every RTL change that can be seen
at the ports or in the registers. Release 1.4 differs from release 1.3 only
at the detector's ports, in the frames before its first configuration
(section "Detector"). Release 2.0, the 1.2 GHz grade, still reads 0x0002,
because its RTL change splits two multiplies across their existing stages
and leaves every port, register, word and cycle count as release 1.4 has
them. Release 2.1 reads 0x0003, because its change of the top's RTL can be
seen at the ports: the aligner's first set when a chain starts (section
"Input aligner") and the APB port at a reset. Release 2.2 reads 0x0004,
because its aligner pairs chains that start together after a pause from
their first samples (section "Input aligner").

Configuration transfer. Every write to a RW register starts a transfer of the
whole configuration (mask, thresholds, floor, PIFS, primary) to the core by a
request and acknowledge handshake with held data. A write while a transfer is
in flight updates the register at once, and one more transfer follows the
current one, so the core always ends with the latest values. The aligner
applies the new mask as it arrives, by the rules of section "Input aligner",
and the detector at its next frame boundary. ``STATUS`` bit 2 is set from the
write until the last transfer has been acknowledged, and from the end of an
APB reset until the defaults have been acknowledged. While the core is in
reset or initializing (section "Reset behaviour"), ``STATUS`` reads 0, bit 2
included, even with a transfer waiting. Software that waits for bit 2 to clear
therefore also waits for bit 0, and with bit 0 set and bit 2 clear the core
holds the values written.

Reset behaviour
---------------

Core reset alone (``rst_n``). Clears the datapath, the detector, the BIST
controller and collars, the report registers and the status flags. Memories
are then zero-filled. At the end of the reset the core requests the whole
configuration again, and ``cca_valid`` stays low until it has arrived. The
register file keeps its contents. Initializing is the zero-fill of the
memories. While the core is in reset or initializing, APB reads of ``STATUS``,
``BIST_STATUS`` and ``BIST_FAIL`` return 0, ``STATUS`` bit 2 included. The
aligner keeps its sets, and the sets that it releases until the core is ready
are dropped whole. The core is ready at most 300 core cycles plus 10 ``pclk``
cycles after ``rst_n`` rises, as ``STATUS`` bit 0 shows, and only once its
memories are zero-filled and a configuration has arrived since the reset, so
the detector always holds a configuration before its first metric.

Core status crosses to ``pclk`` through a two-flop synchronizer, so
``STATUS``, ``BIST_STATUS`` and ``BIST_FAIL`` show a core reset, and every
other change of core status, at most 10 core cycles plus 4 ``pclk`` cycles after
it. A read that must see the reset values waits that long after ``rst_n``
falls.

APB reset alone (``presetn``). Returns the register file to its defaults at
the edges E3 to En+3, where ``apb_pready`` is low (section "Register file").
When it ends, the defaults are transferred to the core, which keeps running,
and the detector applies them at its next frame boundary. The aligner keeps
its sets. If the core leaves its own reset while the register file is still
in reset, no configuration can reach it, so the core stays not ready and
drops the aligner's sets until the defaults have arrived. The first access
after the APB reset then reads ``STATUS`` as 0x4 (bit 0 clear, bit 2 set) once
the zero-fill is done, and as 0 during it.

Both resets together. The aligner's members, buffers, mask and set timing
are cleared only while both resets act at once, as they do when ``rst_n`` is
low at E3 of an APB reset. At power-up, ``rst_n`` rises only after ``presetn``
has been low at three rising edges of ``pclk``, because the ``pclk`` side has
no defined state until its synchronized reset has acted.

A handshake cut by either reset restarts cleanly from the side that reset.

A reset that is low at two or more rising edges of its own clock is always
taken, and the chip must hold each reset low that long. A low level at a
single edge that misses the setup or hold of the synchronizer's first flop
can resolve high and be lost. A core reset low at exactly one rising edge of
``clk``, with setup and hold met as the testbench drives it, acts in full. It
clears the same state as a long reset and is followed by the same zero-fill,
so the words after it are those of zero memories. The synchronizer and the
register stages delay the reset but keep its length in cycles.

BIST
----

``bist_mode`` switches every collar to the BIST side. A write of 1 to
``BIST_CTRL`` then starts March C- on all 24 memories in parallel: w0 up,
r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up, over words 0 to 255, one
operation a cycle. Each collar ignores words beyond its depth. A start while
``bist_mode`` is 0, while a run is in progress, or while the core is in
reset or initializing is ignored. The channelizers' ``ready`` rises after the
zero-fill in ``bist_mode`` too. A run takes under 3,000 cycles. A core reset
must follow a BIST run before functional traffic; samples during
``bist_mode`` are dropped.

The controller starts with one cycle of ``bist_clear``, issues the 2,560
operations, and then waits 32 cycles before it sets done and takes the fail
flags. A channelizer must therefore show the result of a read on
``bist_fail`` within 24 cycles of the read command reaching its ports.
``BIST_FAIL`` reads zero until done is set.

A start after a finished run needs no core reset. Done and the fail bits of
the earlier run then stay visible for up to 5 ``clk`` cycles plus 3 ``pclk``
cycles after the start write, and can read together with running for one
``pclk`` cycle. At done, ``BIST_STATUS`` can read 0 for one ``pclk`` cycle.
Poll for done only after done has read clear, or start each run from a core
reset.

.. list-table::
   :header-rows: 1

   * - fail bit
     - memory of channelizer c
     - words tested
   * - 6c + 0
     - delay line, ``fakeregfile_64x64``
     - 0 to 63
   * - 6c + 1
     - lag, ``fakeram7_256x32``
     - 0 to 255
   * - 6c + 2, 6c + 3
     - product banks 0 and 1, ``fakeram_256x64``
     - 0 to 255
   * - 6c + 4, 6c + 5
     - running sums 0 and 1, ``fakeregfile_32x46``
     - 0 to 31

Latency
-------

Latency runs from a sample's input cycle at the top to the ``cca_valid`` of
the first word that reflects it. With samples arriving at rate, it is at most
160 cycles: the first sample of a frame waits for the rest of its frame and
for the next frame that pushes its last bins out of the FFT, at most 113
cycles at 320 Msps, and the pipeline takes 44, as below. The partitions'
figures are the same at every instance.

.. list-table::
   :header-rows: 1

   * - unit
     - cycles
   * - top input register and aligner
     - 3
   * - channelizer, polyphase filter and half-bin shift
     - 10
   * - channelizer, FFT
     - 6
   * - channelizer, correlator and metric register
     - 10
   * - metric crossing at the top
     - 2
   * - detector, metric input to word output
     - 12
   * - top report register
     - 1
   * - total
     - 44
