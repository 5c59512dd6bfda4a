Sieradz-CCP specification
=========================

Sieradz-CCP is the digital back end of a drift-chamber readout ASIC in IHP
SG13G2. A quad 1 GSa/s, 10-bit ADC beside it delivers eight samples per
channel on every rising edge of its forwarded clock adc_dclk. Four identical
channel partitions (ccp_channel, instances u_ch0 to u_ch3) keep 64-word
windows around threshold crossings and find ionization clusters in them by
smoothing, differencing and template subtraction. The top (ccp_top) merges the
four record streams, converts drift time to drift distance and sends 16-bit
words to the readout serializer. Settings, templates and the time-to-distance
table are written over AXI4-Lite.

Ports, registers and record formats are listed in the Sieradz-CCP interface reference.
This document gives the behaviour behind them. Every number that verification
needs is given here once.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
   * - adc_dclk
     - 125 MHz (8.000 ns)
     - forwarded by the ADC with its data
     - asynchronous
   * - core_clk
     - 133 MHz (7.519 ns)
     - clock pad
     - asynchronous
   * - ctl_clk
     - 66.5 MHz (15.038 ns)
     - core_clk divided by two in the top
     - synchronous to core_clk, paths timed
   * - link_clk
     - 80 MHz (12.500 ns)
     - serializer word clock
     - asynchronous
   * - scan_clk
     - 25 MHz (40.000 ns)
     - test pin
     - shift mode only

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Timing
uses 5% early and late derates on cells and nets.

Two modes are signed off. In func, test_mode and scan_en are 0. In shift,
test_mode and scan_en are 1, and a ccp_clock_mux at each clock root of the top
(core_clk, adc_dclk, link_clk, and ctl_clk after the divider) selects
scan_clk, so all five domains shift on one tree. In shift the top lands
scan_clk on each channel's adc_dclk pin within 0.3 ns of its core_clk pin,
and each channel is signed off across that window. test_mode also holds
every synchronized reset inactive. Every register of 8 bits or more with a load
enable is clocked through a ccp_clock_gate, whose test enable is scan_en.

Scan chains never mix clock domains, so no lockup latch is needed, and no
chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chain
     - Domain
   * - ccp_channel
     - scan_in[0] to scan_out[0]
     - adc_dclk
   * - ccp_channel
     - scan_in[1..3] to scan_out[1..3]
     - core_clk
   * - ccp_top
     - scan_in[4k..4k+3] to scan_out[4k..4k+3]
     - the chains of u_chk, passed through
   * - ccp_top
     - scan_in[16], scan_in[17], scan_in[18], scan_in[19]
     - the top's own core_clk, ctl_clk, adc_dclk and link_clk registers

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What it resets alone
   * - core_rst_n
     - core_clk and ctl_clk
     - readers, smoothing, working buffers, markers, passes, record FIFOs,
       settings, register file, AXI slave, bridge, counters, relays, arbiter,
       drift conversion, packer and readout FIFO write side; through the
       crossings also each ring's write side, descriptor and drop toggles
       and the readout FIFO read side at a record boundary
   * - adc_rst_n
     - adc_dclk
     - port registers, setting synchronizers, trigger, ring write side,
       timestamp; through the crossings also each ring's read side and
       window pipeline (see below) and the timestamp-reset toggle and
       detector
   * - link_rst_n
     - link_clk
     - readout FIFO read side and readout port; through link_ready also a
       synchronous clear of the readout FIFO write side, the packer, drift
       conversion and the arbiter

Each reset is asserted asynchronously and released through a ccp_reset_sync in
its own domain at each level. A reset of either side of a crossing also resets
the other side through a reset synchronizer there, so Gray pointers and
toggles restart together. An asynchronous assertion reaches only registers
that the same reset clears, and synchronizer registers that take it onto a
clock. The core side of each ring therefore takes
adc_rst_n from two further core_clk registers (u_core_ring_sync), so the
marker, pass, record FIFO and counters see it on a core_clk edge, while the
ring's release request and acknowledge are cleared at once on both sides. A
toggle that adc_rst_n clears can reach its edge detector before the ring reset
does, so evt_window and evt_drop leave the channel through three registers
that the ring reset clears, and no false pulse is counted. The timestamp-reset
path is reset by adc_rst_n alone, on both sides.

The reset synchronizer has two registers, so its output is released by the
second rising clock edge after the reset input rises, and the first update
of the logic behind it follows on the third. A reset input that rises within
the setup or hold window of an edge may be taken one edge later. The core side
of a ring takes adc_rst_n through u_core_ring_sync as well, so it is asserted
by the second rising core_clk edge after adc_rst_n falls and released by the
fourth after it rises. adc_rst_n is
driven on the falling adc_dclk edge, so the ring's write side leaves reset on
exactly the second rising adc_dclk edge, and the channel testbench accepts
only that latency.

core_rst_n must stay low for at least 24 ns (three adc_dclk cycles), so that
the ADC side has seen the run bit fall before its ring leaves reset. adc_rst_n
and link_rst_n need no more than the cells' own reset pulse width.

No port accepts a transfer while the logic behind it is in reset: rec_ready,
the AXI ready outputs and rdo_valid are held low.

Channel: ADC side
-----------------

Sample format
~~~~~~~~~~~~~

adc_data[79:0] carries eight unsigned 10-bit samples per adc_dclk cycle. Sample
i (0 to 7) is adc_data[10i+9:10i], and sample 0 is the earliest in time. The
eight samples of one cycle form one word. Words are numbered by the stream
position ``t`` (one per adc_dclk cycle) for the rules below.

Pedestal and trigger
~~~~~~~~~~~~~~~~~~~~

Each sample is reduced by the channel pedestal P_ped (PEDESTAL, 10 bits) to
the signed value ``x = s - P_ped``. Lane i of word t crosses the threshold
T (THRESHOLD, 10 bits, unsigned) when ``x[t][i] >= T`` and the sample before
it is below T. The sample before lane 0 is lane 7 of word t-1.

A word with a crossing in any lane is a trigger word H. While the run bit (as
synchronized to adc_dclk) is 0 no word is a trigger word. The run bit and the
settings restart their synchronizers with adc_rst_n, so words 0 and 1 after
adc_rst_n is released are never trigger words, and in word 2 the sample before
lane 0 is taken as above every threshold, so lane 0 of word 2 never crosses.

Windows and spans
~~~~~~~~~~~~~~~~~

A window is 64 consecutive words. A trigger word H that is not inside the span
of the previous trigger (below) either opens a window or is refused. Either
way it starts a new span.

* The effective pre-trigger is ``Q = min(PRETRIGGER, H - E0 - 1)``, where E0
  is the last word of the previous span. With no previous span since the ring
  was reset, ``Q = PRETRIGGER``. PRETRIGGER is 0 to 32.
* The window and the span cover words H-Q to H-Q+63. A trigger word inside
  the current span is ignored and not counted.

So windows never overlap, and a crossing just after a window still gets a
window with a shorter pre-trigger. Trigger words that start spans are at least
32 words apart.

Waveform ring
~~~~~~~~~~~~~

Every word is written into the ring made of u_wave0 to u_wave2 (256 words of
96 bits) at the head address, unless the ring is full. Bits 79:0 hold the
samples as received, bit 80 is the timestamp-reset flag of the word (below),
and bits 95:81 are masked off. u_wave0 holds bits 31:0, u_wave1 bits 63:32
and u_wave2 bits 95:64.

Head and release are 9-bit pointers (8 address bits and a wrap bit),
compared modulo 512. The ring is full when ``head - release = 256``. A word
that arrives while the ring is full is not written and the head does not move.

A trigger word opens a window only if all of these hold, and otherwise it is
refused and counted as a dropped window:

1. The trigger word itself was written.
2. Words H-Q to H were all written after the last discard and the last reset
   of the ring, that is at least Q+1 words have been written in a row.
3. The whole window fits: ``(head(H) - Q + 64 - release) mod 512 <= 256``,
   with release as last received from the core side.

A refused trigger still starts its span. Each dropped window gives one
evt_drop pulse on core_clk.

Timestamp
~~~~~~~~~

The timestamp is a 32-bit word count. It increments on every word, and the
first word after adc_rst_n is released counts 0. ts_sync
(one adc_dclk cycle, from the top) clears it: the word captured on the edge
where ts_sync is high has timestamp 0 and carries the timestamp-reset flag
(bit 80). A trigger word with the flag therefore takes the cleared count. The
window's start timestamp is ``ts(H) - Q`` in 32-bit two's complement, and may
be negative just after a timestamp reset.

Descriptor crossing
~~~~~~~~~~~~~~~~~~~

An opened window is announced to core_clk by a toggle synchronizer. Its
descriptor (start address ``head(H) - Q``, start timestamp, Q) is held
unchanged until the next window opens, at least 32 words later, and is read
on the core side after the toggle edge. The head pointer crosses to core_clk
in Gray code through two registers. Dropped windows cross by a second toggle.

Channel: core side
------------------

Descriptor queue and reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue of four descriptors holds the announced windows. Because windows never
overlap and all of them lie within 256 words of release, at most four windows
are ever unread, so the queue cannot overflow.

The reader takes windows in order and streams words start to start+63 from
port B of the ring, one per core_clk cycle at most, each once the synchronized
head shows it written (``head_sync - address`` modulo 512 between 1 and 256).

Release pointer
~~~~~~~~~~~~~~~

Release is the start of the oldest window whose last word has not been read.
With no such window, release follows ``head_sync - PRETRIGGER - 8``, but only
once ``head_sync - release >= PRETRIGGER + 8``, so after a reset of the ring it
holds until the head has passed that distance. Release never moves backwards.
The 8-word margin covers a window announced after its head has already
crossed.

Release crosses to adc_dclk as a held binary value with a toggle handshake:
the core side loads a holding register and flips a request toggle, the ADC
side takes the value after the synchronized toggle edge and returns an
acknowledge toggle, and only then may the core side load a new value. Release
can therefore jump to its target in one step, and an empty ring accepts
triggers again within a few cycles after the last window is read. A stale
release is always at or behind the true one, so the fit check is
conservative.

Pedestal and smoothing
~~~~~~~~~~~~~~~~~~~~~~

The pedestal is subtracted from every sample of the window, ``x = s - P_ped``.
Let x[n] for n = 0 to 511 be the samples of the window in time order
(n = 8k + i for word k, lane i). Samples before the window's first are taken
as equal to x[0] (the first word repeats its first sample in place of the
previous word). The smoothed samples are 12-bit signed:

::

   y[n] = (x[n-2] + 2 x[n-1] + x[n]) >>> 1

so y is twice the three-tap binomial average, delayed by one sample, and
y[-1] = y[-2] = 2 x[0]. The first and second differences are

::

   d1[n] = y[n] - y[n-1]
   d2[n] = d1[n] - d1[n-1] = y[n] - 2 y[n-1] + y[n-2]

The working buffer holds WORKBUF_DEPTH words of smoothed samples: the word
under test, the words after it and the last two samples before it. The reader
keeps filling it ahead of the test, so the next window's first words are
loaded while the current window finishes. WORKBUF_DEPTH changes area only,
never the records or their timing bounds.

Cluster marker
~~~~~~~~~~~~~~

The marker tests one word w at a time, from 0 to 63, on the current contents
of the working buffer (after every subtraction made so far in the window).

* An edge is the first lane l of word w (n = 8w + l) with
  ``d1[n] > EDGE_THRESHOLD`` (12 bits, unsigned) and ``d2[n] > 0``. With no
  edge the marker moves to word w+1.
* The amplitude is ``A = max(0, max(y[n .. min(n+7, 511)])) >> 1`` (10 bits).
  The peak search never looks past the window's last sample.
* The phase is ``floor(16 max(d1[n-1], 0) / d1[n])``, 0 to 15. Since
  ``d2[n] > 0``, ``d1[n-1] < d1[n]`` and the quotient is below 16.

Each edge gives one cluster record. Then:

* If A is 0, no pass is made and the marker moves to word w+1.
* Otherwise a pass subtracts the scaled template (below), and word w is tested
  again, unless it has now had four passes, in which case the marker moves to
  word w+1 and the window's trailer carries the limit flag.

So every word ends within four passes and every window ends.

Template pass
~~~~~~~~~~~~~

u_template (256 x 64) holds two banks of 16 phases of 8 template words. The
word address is ``{bank, phase[3:0], word[2:0]}``. Template word k holds
template samples 8k to 8k+7, sample j of the word in bits 8j+7:8j, each an
unsigned 8-bit value. A value of 128 scales to twice the amplitude, that is to
the peak in y units. The bank is TEMPLATE_BANK.

A pass for an edge at n = 8w + l with amplitude A and phase p subtracts, for
template sample j = 0 to 63 with ``n + j <= 8w + 63`` and ``n + j <= 511``:

::

   y[n+j] = sat12(y[n+j] - ((A * T[bank][p][j]) >> 6))

where sat12 clips to -2048 to 2047. Template sample 0 is aligned to the edge
lane, so buffer words w to w+7 are changed and the template's tail beyond word
w+7 is dropped. The pass reads the phase's 8 words on consecutive cycles and
scales them in eight 10x8 multipliers, one word per cycle.

Loop and window bounds
~~~~~~~~~~~~~~~~~~~~~~

The subtract-retest loop, from a decision that finds an edge to the next
decision on the same word, takes at most 8 core_clk cycles. A second cluster
found by the retest of the same word may wait for the template port and its
loop is still at most 8 cycles. Word w is retested as soon as words w and w+1
have had their subtraction, so the result is the same as that of a pass
completed in full before the retest.

.. list-table:: Loop stages
   :header-rows: 1

   * - Edge
     - Stage
   * - c0
     - decision registered (lane, amplitude, phase)
   * - c1
     - template address sampled by u_template
   * - c2
     - template word registered (u_template access 5.15 ns at the slow
       corner)
   * - c3
     - lane alignment and partial products registered
   * - c4
     - product registered
   * - c5
     - difference of word w written back to the working buffer
   * - c6
     - difference of word w+1 written back, retest differences of word w
       registered
   * - c7, c8
     - peaks registered, next decision registered (at c8 at the latest)

A window's cluster marker work takes 1 cycle per word and at most 8 cycles
per cluster. With windows queued and the record port ready, a window with 16
subtractions holds the marker for at most 64 + 16 x 8 = 192 cycles, whatever
WORKBUF_DEPTH is. The channel testbench prints FIGURE window_cycles (the
largest interval between successive trailer records in a queue of such
windows) and FIGURE loop_cycles (the largest interval between a cluster
record and the next record of the same word), both taken at the record port
with rec_ready high.

Cluster time
~~~~~~~~~~~~

The word time of window word k is ``k - j`` if a word j <= k of the window
carries the timestamp-reset flag (the latest such j), and otherwise
``start + k``, with start the window's start timestamp. The cluster time is
``8 wt(w) + l`` in samples, saturated to a signed 32-bit value. It is
negative when the edge lies before a timestamp reset.

Records
~~~~~~~

Every window gives a header, its cluster records in the order found, and a
trailer. They leave through a record FIFO of 8 entries to rec_data[47:0] with
rec_valid and rec_ready. A record moves on a core_clk edge with both high.
When the FIFO is full the marker waits. The formats are in the interface
reference. The window sequence number counts opened windows of the channel
modulo 256, from 0 after a reset of the ring.

ADC-side reset during a window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the ring from adc_rst_n (or core_rst_n, which resets the ring too)
clears the descriptor queue, reader, smoothing, working buffer, marker and
pass on the core side. If the header of the window in progress has already
been written into the record FIFO and its trailer has not, a trailer with the
aborted flag set (and the clusters counted so far) is written in its place,
so every header is followed by exactly one trailer. Records already in the
record FIFO are kept unless core_rst_n itself is asserted.

Run bit and idle
~~~~~~~~~~~~~~~~

The run input starts and stops the channel. It reaches adc_dclk through two
registers. The ADC side delays its synchronized value by three more
registers and returns it to core_clk through two, so that the toggle of a
window opened before the stop always arrives before the returned value
falls.
The channel drives idle high when that returned value is 0, no window toggle
is pending, and the descriptor queue, reader, working buffer, marker, pass
and record FIFO are empty. run, once raised, stays high for at least 10
core_clk cycles, which the register file's CONTROL writes always meet. A
window opened just before the stop is therefore always seen before idle rises.

Settings
~~~~~~~~

Run settings are written over the configuration bus and are static while the
run bit is 1. Settings used on adc_dclk (THRESHOLD, PEDESTAL, PRETRIGGER,
run) cross through two-register synchronizers. A PRETRIGGER write above 32 is
stored as 32.

Top
---

AXI slave and bridge
~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ctl_clk and handles one transaction at a time.
A write is taken when axi_awvalid and axi_wvalid are both high. When a write
and a read are both presented while idle, the write is taken first. Writes
with axi_wstrb other than 4'b1111 return SLVERR and change nothing. Requests
cross to core_clk in one bridge, where all ctl_clk to core_clk crossing
registers stand, and the register file is on core_clk.

Register access rules
~~~~~~~~~~~~~~~~~~~~~

The run bit (CONTROL.run) starts and stops every channel. STATUS.idle is 1
when every channel is idle, the relays, arbiter, drift conversion and packer
hold no record, and the readout FIFO is empty as seen from core_clk.

Writes to run settings (channel settings, T2D_SHIFT), templates and the
time-to-distance table, and reads of templates and the table, are accepted
only while CONTROL.run is 0 and STATUS.idle is 1. Otherwise they return
SLVERR, writes change nothing and reads return 0. Accesses to unmapped
addresses and writes to read-only registers return SLVERR.

Arbiter and relays
~~~~~~~~~~~~~~~~~~

A round-robin 4:1 arbiter takes one record per core_clk cycle. After a grant
to channel c the next grant goes to the first requesting channel after c in
the order 0, 1, 2, 3. Records from u_ch0 and u_ch1 pass a relay register stage
in the north strip. The arbiter drives rec_ready low while its output stage is
full and not moving on, so it can take one record in every cycle.

Drift conversion
~~~~~~~~~~~~~~~~

For a cluster record with cluster time t, the table index is 0 if t is
negative, else ``min(t >> T2D_SHIFT, 255)``. u_t2d is read at that index and
the read data is registered at the macro. The 16-bit entry is the drift
distance of the record. Headers and trailers pass unchanged.

Packer and readout FIFO
~~~~~~~~~~~~~~~~~~~~~~~

The packer turns each record into four 16-bit words in u_rdo_fifo, port A on
core_clk and port B on link_clk, with Gray pointers. The write pointer is
published to link_clk only at record boundaries, so the read side never sees
part of a record. Bit 15 of the first word of a record is 1 and bit 15 of the
other three is 0.

A two-word prefetch register drives rdo_data[15:0] and rdo_valid. A word
moves when rdo_valid and rdo_ready are both high at a link_clk edge.

The write side (arbiter, drift conversion, packer, readout FIFO write pointer
and its Gray copy) is reset asynchronously by core_rst_n only. Its release
from the link side is the link_clk register link_ready, which is cleared by
link_rst_n and by a core reset request, and is set once the read side is out
of reset, holds no pending request and has seen the write side cleared. One
ccp_sync carries link_ready to core_clk. While its output is low the write
side is cleared synchronously and rec_ready and the relays' ready inputs are
held low, so every signal that leaves the write side changes only on core_clk
edges. The write side returns its cleared state to link_clk through a second
ccp_sync, and after link_rst_n the read side fetches nothing until that
acknowledge has arrived.

A reset request from core_rst_n is held on the link side until the record in
transmission is complete. A record whose first word is offered before the
request has passed its two link_clk registers completes as well, so up to two
records leave after core_rst_n is asserted. The read side then clears its
pointer, and the write side stays cleared until link_ready returns, so both
pointers restart at 0 together even while rdo_ready is low. Records taken by
the arbiter before a clear are lost with the write side. The serializer never
receives part of a record, and after any reset the first word sent carries
the marker.

A record is in transmission once its first word is offered (rdo_valid high).
An offered word stays on rdo_data until it moves, also across a core reset
with rdo_ready low, and the read side then fetches the rest of its record
before the clear. The clear empties the prefetch registers as well as the
pointers, so records that were fetched but not offered are discarded with the
rest of the FIFO. This also closes a race at the assertion of core_rst_n. The
published pointer is cleared at once and may reach link_clk one edge before
the request (metastability, or reset skew across an edge), and the read side
can then fetch the stale record at its old read pointer. This happens only
when every published word has been fetched. No first word is offered then,
because the macro output and the two prefetch registers hold three words,
fewer than a record, so the clear is not held back. The request follows the
pointer by at most one link_clk edge, while a fetched word needs three edges
(macro output, hold register, output register) to reach rdo_valid. The clear
therefore comes before the stale word can move, with one edge of margin, and
no stale or repeated word is sent. After the clear the read side fetches
nothing until the cleared request has passed its synchronizer, two edges
later, by which time the published pointer seen on link_clk is 0.

Timestamp reset
~~~~~~~~~~~~~~~

ts_reset is registered on core_clk. Each rise (sampled high after low) is one
request. It flips a toggle that is synchronized once onto adc_dclk beside the
adc_dclk root, and the edge detector gives one ts_sync pulse, timed on
adc_dclk to all four channels, which clear their timestamps on the same edge.
The word captured with ts_sync (the flagged word) is captured on the fourth
to sixth rising adc_dclk edge after ts_reset rises at the pin, or one edge
later when the toggle changes inside the setup or hold window of an adc_dclk
edge. Requests less than 8 core_clk cycles apart may merge into one.
core_rst_n does not reset this path. It gives no ts_sync pulse and does not
shorten one, a rise of ts_reset while core_rst_n is low is still a request,
and timestamps run on through it.

Counters
~~~~~~~~

Per-channel 32-bit counters of opened windows, dropped windows and clusters
count the evt_window, evt_drop and evt_cluster pulses on core_clk. They wrap,
and are cleared by core_rst_n only.

Throughput
~~~~~~~~~~

When all four channels are saturated the readout link limits the rate to 80 M
words (20 M records) per second. The FIFO then fills, the arbiter stalls the
channels, windows wait in the rings, and new windows are refused and counted.

Clocking and floorplan
----------------------

Clock structure
~~~~~~~~~~~~~~~

core_clk enters on the north edge and passes a ccp_clock_mux to the core_clk
tree. The divider register is clocked from an early tap of that tree, and
ctl_clk is defined on the output of the buffer after it, then passes its own
ccp_clock_mux. ctl_clk_out forwards ctl_clk to the control processor, and the
AXI port timing counts from that pin. adc_dclk enters on the south edge in the
middle of the channel span and runs east and west along a spine in the south
margin to the four channel pins. link_clk enters on the north edge.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - Budget
   * - core_clk insertion
     - about 2.0 ns in the top to each channel pin, 1.5 ns in the channel,
       at most 5.1 ns through the hierarchy
   * - adc_dclk insertion
     - 1.2 ns in the top, 0.8 ns in the channel, at most 5.1 ns
   * - core_clk skew
     - 0.6 ns within a channel, 0.8 ns across levels
   * - adc_dclk skew
     - 0.5 ns among one channel's port registers
   * - ctl_clk to core_clk
     - 0.8 ns at the bridge registers

The top's tree treats each channel's core_clk pin as a sink that already
carries the channel's own 1.5 ns, so the top's own registers arrive at about
3.5 ns.

Channel floorplan
~~~~~~~~~~~~~~~~~

The channel outline is derived from the placed standard-cell area at the
chosen WORKBUF_DEPTH (registers with scan, gates, clock tree, hold and tie
cells) plus the macros (381,980 um2), at 52% utilization of the core and an
aspect of 1 to 1.4. The planned outline was about 1,060 x 1,440 um. The
placed area with scan, the clock tree and hold repair gave 1,110.72 x
1,519.56 um.

Utilization is the area of the standard cells and macros over the core area
(1,664,893 um2). Fill cells are not counted, so the figure has the same
definition at every stage. The 52% belongs to the stage at which the outline
was derived, after the clock tree and hold repair. The flow measures it at two
other stages, on the placed database in CI and on the final database, and
both accept 52% plus or minus 5 points. The tree and its hold cells add 3 to
4 points after placement, and routing repair and the ECO about one more.
The floorplan check read these figures on each stage's database of release
1.0 (release-1.0, the channel databases of the clean build of commit
f56690a), with the macros at 381,980 um2. The added cells are counted by
instance between the same databases.

.. list-table:: Channel utilization in release-1.0
   :header-rows: 1

   * - Stage
     - Standard cells
     - Utilization
     - Added since the stage before
   * - placed (3_place)
     - 30,199 cells, 456,605 um2
     - 50.4%
     -
   * - after the tree and hold repair (4_cts)
     - 33,279 cells, 514,584 um2
     - 53.9%
     - 57,979 um2: clock tree 1,305 cells (28,297 um2), hold cells 1,747
       (28,528 um2, 231 of them in the shift-mode pass), setup repair 29
       buffers and 150 resized cells (1,161 um2), one cell removed
       (7 um2)
   * - final (6_final)
     - 34,183 cells, 529,545 um2
     - 54.7%
     - 14,962 um2: repair after global routing 422 buffers, 280 hold cells
       and 781 resized cells (13,592 um2), antenna diodes 178 cells
       (969 um2), ECO stage 7 clock buffers, 17 gate-balance cells and 9
       resized drivers (401 um2)

.. list-table:: Channel utilization in the revision 2.0 trial build
   :header-rows: 1

   * - Stage
     - Standard cells (of them spare)
     - Utilization with spares
     - Without spares
   * - placed (3_place)
     - 30,954 cells (580), 467,021 um2 (7,911)
     - 51.0%
     - 50.5%
   * - after the tree and hold repair (4_cts)
     - 34,185 cells (580), 527,143 um2 (7,911)
     - 54.6%
     - 54.1%
   * - final (6_final)
     - 35,158 cells (580), 544,612 um2 (7,911)
     - 55.7%
     - 55.2%

The spare groups add 0.5 points at every stage, as planned. Without them
the channel reads 0.1 to 0.5 points more than release 1.0, although its RTL
is unchanged. The repair steps after placement added that area, and its
cause has not been analysed. These figures are check_floorplan.py's on the
trial build (runs/revision_2.0_trial.rst), not on a clean build.

The stage after the tree reads above 52% because the outline was frozen from
an estimate and every later cell is placed inside it. The estimate was about
495,000 um2 of standard cells at this stage, the placed area of the depth-8
netlist in the trial outline (449,209 um2) plus about 46,000 um2 of tree and
hold cells from an earlier trial tree, taken at 52% of the outline (about
1,686,000 um2). Over the core area the same estimate reads 52.7%. Release
1.0 places about 7,400 um2 more, and its tree and hold repair add about
12,000 um2 more than estimated, which gives 53.9%. The clock buffers of the
ECO stage come after this stage and count only in the final figure. Five
points are about 83,000 um2 of cells, so a figure outside the band means that
the netlist has grown or shrunk beyond what the outline was derived for, and
the outline must be derived again.

From south to north:

.. list-table::
   :header-rows: 1

   * - Band (y, um)
     - Contents
   * - 0 to 120
     - ADC port registers near the pin span, trigger, write control,
       timestamp, u_wave0 write and read registers
   * - 120 to 257
     - u_wave0, R0, pins facing south
   * - 287 to 424
     - u_wave1, mirrored, pins facing north
   * - 424 to 544
     - pin channel of u_wave1 and u_wave2 with their registers, 120 um wide
       so that the wave outputs, the smoother nets and the clock and hold
       buffers fit where the channel meets the east column
   * - 544 to 681
     - u_wave2, R0, pins facing south
   * - 721 to 840
     - u_template, mirrored, pins facing north
   * - 840 to 1,519
     - template registers, working buffer, marker, multipliers, record FIFO,
       settings, north pins

Macros sit against the west edge. Every SRAM output register is placed in the
band or channel that the macro's pins face, because DOUT drives at most
0.064 pF (about 370 um of wire) and no buffer may stand between DOUT and its
register. The east column (x 800 to 1,060) holds the reader and smoothing.

Top floorplan
~~~~~~~~~~~~~

The die is L-shaped, about 5,880 x 1,650 um, with a notch of 1,470 x 550 um at
the southeast corner for the ADC reference and bias block. The channels sit in
order west to east along the south edge, 30 um apart, above a 40 um south
margin that carries the adc_dclk spine and the ts_sync synchronizer. A north
strip of 200 um above the channels carries the configuration bus, the record
relays and the long wires. The AXI slave, bridge, register file and counters
sit at its west end beside the AXI pins. The arbiter, u_t2d, packer and
u_rdo_fifo sit above the notch, next to the readout pins.

Power
~~~~~

Channels route signals on Metal1 to Metal5. Their grid has Metal5 straps,
which also cross the SRAM supply pins on Metal4, and TopMetal1 straps, which
are the channel's supply pins. The top routes signals up to Metal5 and carries
power on TopMetal1 and TopMetal2, reaching each channel's TopMetal1 pins from
TopMetal2. The 3% static drop per rail is shared as 2.0% in the channel and
1.0% at the top.

SRAM budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - 2P 256x32 read
     - 5.32 ns access at the slow corner, so DOUT is registered beside the
       macro with no logic in between
   * - 1P 256x64 read
     - 5.15 ns access at the slow corner
   * - DIN and BM hold
     - 1.05 ns slow, 0.41 ns fast
   * - ADDR and control hold
     - 0.85 ns slow, 0.34 ns fast
   * - ADC port register hold
     - about 1.45 ns of added delay a bit at the slow corner, checked at all
       three corners
   * - hold buffers
     - under 10% of each level's standard-cell area
   * - crossings
     - Gray pointers, toggles and held data bounded by set_max_delay 7.5 ns

Spare cells
-----------

From revision 2.0 on, both levels carry groups of spare cells, so that a later
fix can be made in the metal and via layers alone. Each group holds 29 cells
of 395.5 um2 (slow Liberty area):

.. list-table:: Contents of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbp_1
     - 2
     - a register, which an ECO can stitch into its chain
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 4 each
     - decode
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1
     - 2 each
     - select and complex gates
   * - sg13g2_xor2_1
     - 1
     - compare and parity
   * - sg13g2_inv_1
     - 4
     - polarity
   * - sg13g2_buf_2, sg13g2_buf_4
     - 1 and 2
     - repeaters, fanout splits and stronger drivers on ECO wires
   * - sg13g2_dlygate4sd3_1
     - 2
     - hold delay on a new register's data path
   * - sg13g2_antennanp
     - 1
     - a diode for a new long wire
   * - sg13g2_tielo, sg13g2_tiehi
     - 1 each
     - the group's own ties

Cells are named spare_<group>_<cell>_<index>, where <cell> is the kit cell
without its sg13g2\_ prefix and <index> counts from 0 within the group (for
example spare_3_nand2_1_2), so an ECO finds them by pattern.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Places
   * - ccp_channel
     - 20
     - 580
     - 7,910 um2
     - a grid over the east column and the north band, four groups beside
       the cluster marker and the pass logic, two beside the reader
   * - ccp_top
     - 16
     - 464
     - 6,328 um2
     - eight along the north strip, one every 600 um, four beside the
       register file and the bridge, four beside the packer and u_rdo_fifo

.. image:: ../runs/ccp_channel_spares.png
   :width: 320
   :alt: the routed channel of revision 2.0's second clean build, spare groups in red

The picture shows the channel of revision 2.0's second clean build (commit
6d1ee1d, runs/revision_2.0_build2.rst) with its 20 spare groups in red,
drawn by flow/ccp_top/picture.py from the final DEF (make channel-picture).

The groups are placed at the floorplan stage, after the macros and the row
cuts and before the power grid. The placement script takes an anchor point
for each group and searches the rows, found by query, for the nearest free
box of three rows by 42 um that keeps 30 um from every macro, 10 um from the
core edge and from the other groups, and clear of every placement blockage.
The cells are fixed there (FIRM) before global placement and are marked
do-not-touch, except the registers, so that buffer removal and the repair
steps leave them alone. Their supply pins are joined to VDD and VSS by the
script itself, because global_connect skips do-not-touch cells.

Every input is tied to the group's own tie cells. The registers' D, SCD, SCE
and RESET_B go to the tie-low net, so each register is held in reset and
reads 0. NOR, MUX, XOR and diode inputs go to the tie-low net, and the other
gates' inputs to the tie-high net. Outputs are left open. The registers'
clock pins are connected to core_clk (at the top, to the output of the
core_clk root mux) through placement. In the channel they stay out of the
clock tree: the tree step takes them off the net before the tree is built,
and then feeds each group's registers from a buf_2 of the group's own
(clkbuf_spare_<group>, beside the registers), whose input joins the nearest
net of the built tree that has fewer than eight loads and at most 0.12 ns of
load slew at the slow corner, with a repeater every 300 um where that net
lies farther (flow/spare_cells.tcl, spare::clocks_off and spare::clocks_on).
Joined to tree nets directly, a spare register 124 um from an upper net of
the channel's tree read 208 ps of clock slew at typical, against sign-off's
150 ps (revision 2.0's first clean build), since the leaf nets near the
groups were full. At the top the spare registers stay sinks of the tree
builder, unlike the plan: the top's registers are sparse and its tree nets
full, and joined after the tree the groups of the north strip lay up to
4.8 mm from the nearest tree net with room (117 buffers with repeaters, on
the tree of the same build). The top's clock alignment and measurement
leave them out of the register groups that they balance.
Sign-off requires every register to be clocked in some
mode. With the clock pins tied low, the constrained check of the placed
channel failed with "40 registers are clocked in no mode", and case analysis
on the tied pins did not clear it. As sinks of the tree builder, the spare
registers reshaped the channel's register tree in the first revision 2.0
build (59 leaf buffers where release 1.1 had none, and 1,187 hold buffers in
the tree step against 627 with their clock pins off the net). Held in reset,
the spare registers never change state, so they cost only their clock load:
one buffer input a group in the channel, two register clock pins a group at
the top.

The scan stitch leaves out every register named spare_*, and the scan check
lists them apart. Spare cells count in the standard-cell area and in
utilization, and the project's figures give the cell counts and utilization
with and without them. Their delay cells are never counted as hold cells.

A metal-only ECO on this base picks the spare cells nearest to the change by
name pattern, disconnects the inputs that it needs from the group's tie nets
and joins them to the new logic, and routes the touched nets again
incrementally. A spare register joins a chain by taking SCD from the chain,
SCE from scan_en and RESET_B from the block's reset, and passing its Q on to
the next register's SCD. The groups beside each block together carry an ECO
of the size of revision 1.1 (39 gates, four repeaters on a long wire, four
stronger drivers, one hold delay and one antenna diode):

.. list-table:: ECO capacity beside each block
   :header-rows: 1

   * - Place
     - Groups
     - Registers
     - Gates
     - Repeaters and drivers
     - Delay cells
     - Diodes
   * - top: register file and bridge
     - 4
     - 8
     - 76
     - 4 buf_2, 8 buf_4
     - 8
     - 4
   * - top: packer and u_rdo_fifo
     - 4
     - 8
     - 76
     - 4 buf_2, 8 buf_4
     - 8
     - 4
   * - top: north strip, each 600 um
     - 1
     - 2
     - 19
     - 1 buf_2, 2 buf_4
     - 2
     - 1
   * - channel: marker and pass logic
     - 4
     - 8
     - 76
     - 4 buf_2, 8 buf_4
     - 8
     - 4
   * - channel: reader
     - 2
     - 4
     - 38
     - 2 buf_2, 4 buf_4
     - 4
     - 2

Gates count the NAND, NOR, AOI, OAI, MUX, XOR and inverter cells (19 a
group).

RTL freeze
----------

The RTL of both levels is frozen from commit afbb508 on, after the first
routed runs of both levels. The last changes before the freeze kept an
offered readout word across a core reset (C7) and made the marker's s1_height
and s2_peak packed arrays, so that synthesis keeps their register names. A
later change to rtl/ needs a reason from a sign-off report, a review case or
a failing test, and is named in its commit message.

Changes after the freeze:

* ccp_reader: the start-time adjustment subtracts Q from the low six bits and
  takes the upper bits' decrement on a borrow, formed side by side, in place
  of one 32-bit subtraction. Reason: the ccp_channel_route6 sign-off report,
  setup -0.60 ns slow from u_reader.current_q to u_reader.current_time. The
  result is the same for every input; the channel bench and the equivalence
  check of the next sign-off run cover it.
* ccp_top: scan_in and scan_out of the channels' chains pass an AND gate
  with test_mode, and the flow gives the top's own chains the same gates.
  Reason: in func the scan data ports carried paths that the levels budget
  apart. The ccp_top_route9 sign-off report gave scan_out[0] an output
  setup slack of -0.113 ns (slow), the flat run missed func setup by
  -0.80 ns from scan_in[0] into u_ch0's reset synchronizer and func hold by
  -0.045 ns at scan_out[18]. With the gates, case analysis on test_mode
  leaves these ports without a path in func. Nothing changes in shift and
  capture, where test_mode is high.

Both changes above are in release 1.0. Revision 2.0 changes the RTL once
more, in ccp_regfile and ccp_top. Reason: the respin of revision 2.0 takes in
the released ECO of revision 1.1 (review case E1), whose RTL change had until
then been kept as a patch applied to a copy of the sources. The two modules
now hold that patch as it stands, with a new ID value so that software can
tell revision 2.0 from release 1.1.

Revision 2.0 also changes ccp_reader. The decrement of current_time's upper 26
bits is formed from the zero conditions of four-bit groups and a prefix over
the groups, built as a tree of pair and quad nets, whose nets are kept through
synthesis, in place of ``current_time[31:6] - 26'd1``. Reason: mapped for
area, the subtraction became a ripple of 16 gates, and the path through it
followed the placement: +0.22 ns after the tree in release 1.1, and -2.20 ns
slow func setup in the sign-off run of revision 2.0's first channel build,
whose placement the spare groups had changed. With the prefix nets alone kept,
area mapping formed each prefix from the one below it, and the path missed by
0.635 ns in revision 2.0's second clean build. The function is the same for every input:
scripts/prove_reader_decrement.py proves it against the subtraction with
yosys, and its probe, a wrong variant, fails. The channel bench covers it as
before.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Revision 2.0
   * - ID
     - 0x4343_5001
     - 0x4343_5003
   * - STATUS bit 2
     - reserved, reads 0
     - rdo_full, as in revision 1.1

The top testbench keeps every test of revision 1.1, rdo_full among them, and
expects the new ID value.

Revision 2.0 also changes how the assertion of one reset reaches logic outside
it, in ccp_channel, ccp_top and ccp_ts_reset. Reason: adc_rst_n cleared the
core side of each ring at once, so the finder's flush, the smoothed words,
idle and the evt_window and evt_drop pulses changed between core_clk edges at
registers that adc_rst_n does not reset, and a record FIFO could take a header
without its trailer or lose step with its count. core_rst_n likewise cleared
ts_sync in mid-pulse while the channels' port registers, which only adc_rst_n
resets, sampled it. The core side of each ring now takes adc_rst_n from two
further core_clk registers (u_core_ring_sync), evt_window and evt_drop leave
the channel through three registers that the ring reset clears, and the
timestamp-reset path is reset by adc_rst_n alone. The reset crossing entries
of both levels now name each reset's own synchronizer stages, and the top's
entry fails on the previous RTL, where core_rst_n reached the timestamp-reset
synchronizers. The crossing check does not judge reset-domain crossings, so
the channel's part is shown by its testbench: the event_reset run asserts
adc_rst_n while a window's evt_window pulse is in flight and fails on the
previous RTL, where the pulse ended between core_clk edges.

Revision 2.0 also gives the ctl_clk divider (ccp_clock_div2) a synchronous
reset in place of an asynchronous one, taken from the core reset
synchronizer through two further core_clk registers (u_ctl_div_reset_sync).
Reason: a core_rst_n asserted in a high phase of ctl_clk_out ended that phase
at once, anything from 0 to 7.5 ns after it began, while the control
processor's AXI timing counts from that pin. The two registers keep the
synchronizer's asynchronous assertion out of the divider's setup and hold
window. The top testbench's core_reset run asserts core_rst_n at six points of a
ctl_clk_out cycle and failed on the asynchronous reset, and every run of the
top testbench now checks that each phase of ctl_clk_out lasts one core_clk
period.

Release 1.0
-----------

Release 1.0 is built from commit f56690a: one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder,
with no hand step between stages, then ``signoff run --release`` at both
levels on the same build (``make release-runs``; the record of the build,
its times and its figures are in runs/release_1.0.rst). Both levels end
SIGNOFF PASS in both modes with every check, and the project's checks pass
on the same databases. The three exit criteria hold on this build:

* sign-off passes at both levels in func and shift mode;
* the hold-buffer report shows each level within the 10% budget (channel
  6.27%, top 3.76%) with hold met in both modes at the slow, typical and
  fast corners;
* the channel bench measures the subtract-retest loop at 8 cycles and the
  window with 16 subtractions at 192 cycles, within the bounds of section
  Channel: core side.

The hand-off set of this build (make views) names its databases
release-1.0 in its manifest. The RTL of the release is the frozen RTL with
the changes listed under RTL freeze.

Revision 1.1
------------

Revision 1.1 lets software see that the readout link holds records back, and
tells the two revisions apart. It differs from release 1.0 only in what two
registers read:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Revision 1.1
   * - ID
     - 0x4343_5001
     - 0x4343_5002
   * - STATUS bit 2
     - reserved, reads 0
     - rdo_full, 1 while the readout FIFO holds 64 records

rdo_full is the readout FIFO write side's room flag, the one the packer waits
on, inverted and read without a register. What it reads during and after each
reset is given in the interface reference, section Registers (STATUS). The
ports, the channel, the constraints and every other register are those of
release 1.0.

Revision 1.1 is built as a functional ECO on release 1.0's routed top, with
release 1.0's channel. Release 1.0's RTL and flow scripts are not changed, so
make still rebuilds the release databases. The RTL change is a patch in
eco/eco1, and the bench change a second patch there, both applied by make to
a copy in build/. The ECO then works on release 1.0's final top database:

1. The patched RTL is synthesized with the top's own synthesis settings.
2. The fan-in cones of the registers whose next state changed are copied from
   that netlist into the routed database. A net of a new cone that equals a
   net of the release netlist is taken from the database, so only the gates
   that the change needs are added.
3. Gates left without a load are swept.
4. The new cells are placed with every unchanged cell locked.
5. An antenna diode goes beside each listed input pin whose net breaks the
   kit's antenna rule in release 1.0's GDS (one: axi_araddr[3]).
6. The design is routed incrementally, antennas are repaired, and fill, GDS
   and extraction follow.

Revision 1.1 has its own sign-off configuration, with the top's limits
unchanged and a [frozen] table against release 1.0's routed top that keeps
ports, pins, pin order, outline, clock tree and placement. Its equivalence
check compares the final netlist with the synthesized patched RTL. The top
testbench's test rdo_full covers the new bit. It reads STATUS with the FIFO
full and in the first access after each of core_rst_n, link_rst_n and
adc_rst_n ends.

ECO targets
~~~~~~~~~~~

The goals of the ECO's sign-off configuration bound the figures of its
[frozen] check. They follow from the netlist patch, which the ECO stage
computes on release 1.0's synthesized and routed netlists before anything is
placed. Resynthesis of the patched register file restructures the cones of
47 register inputs, but simulation on random register and port values shows
that only three change their function: the bridge's core_response_held[2:0],
which hold the read data of ID bits 1 and 0 and of STATUS bit 2. Their new
cones need 39 gates of the new netlist, and every other net of the cones is
found in the routed database. 33 gates and 2 repeaters of the old cones then
drive nothing and are removed. The new cones read fifo_room 4.9 mm from the
readout FIFO's write side, so the wire gets one repeater a millimetre. The
ECO also puts an antenna diode on the axi_araddr[3] input, whose net breaks
the kit's antenna rule in release 1.0's GDS (a cumulative ratio of 201.9
through Metal5 against 200; scripts/check_antenna.py), so revision 1.1 is
handed over without that violation. The diode was added after the first
sign-off runs of the ECO. Antenna diodes, this one and any that antenna
repair adds, are physical cells that the [frozen] check's cell counts leave
out, as they leave out fill (the ECO with the diode counted 43 cells
added, as before it), so the goals stand as derived.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells_added
     - at most 45
     - 39 patch gates, 4 repeaters on fifo_room, 2 cells of setup repair
   * - cells_removed
     - at most 35
     - 33 gates and 2 repeaters of the old cones
   * - cells_moved
     - 0
     - every unchanged cell is locked while the new cells are placed
   * - nets_rerouted
     - at most 350
     - 111 nets whose pins change (110 of the patch, the diode's), and at
       most twice as many neighbours that the detailed router rips up and
       routes again

In the clean build of release 1.1 (runs/release_1.1.rst) the ECO, diode
included, added 43 cells, removed 35, resized and moved none and rerouted
279 nets, and its sign-off configuration ended SIGNOFF PASS in a recorded
run with 31 checks: setup +0.140 ns and hold +0.006 ns, the latter at the
rdo_data[8] output budget in shift at the fast corner. Before the diode, on
release 1.0's own build, it had rerouted 277 nets with setup +0.141 ns.

Fill cells around the new cells are removed before placement and placed again
after routing. The [frozen] check does not count fill, and it lists the 35
removed cells by name in the configuration's except table.
