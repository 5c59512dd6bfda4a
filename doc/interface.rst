Sieradz-CCP interface reference
===============================

The block has two levels. ccp_top is the block handed to chip integration and
ccp_channel is the hardened channel partition, placed four times in it. The
behaviour behind the ports is given in the Sieradz-CCP specification.

Release 1.0, revision 1.1 and revision 2.0 have the same ports and the same
channel function. Revisions 1.1 and 2.0 differ from release 1.0 only in the
value of the ID register and in STATUS bit 2 (rdo_full), which is reserved in
release 1.0.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - adc_dclk
     - in
     - 1
     - (clock)
     - south, middle of the channel span
     - forwarded ADC clock, 125 MHz
   * - adc_rst_n
     - in
     - 1
     - async
     - south
     - ADC-domain reset, active low
   * - adc_data_ch0 .. adc_data_ch3
     - in
     - 80 each
     - adc_dclk
     - south, each under its channel
     - eight samples per cycle; valid 0.8 to 3.6 ns after adc_dclk at the pins
   * - core_clk
     - in
     - 1
     - (clock)
     - north
     - core clock, 133 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - west
     - core and control reset, active low
   * - ctl_clk_out
     - out
     - 1
     - (clock)
     - west
     - ctl_clk forwarded to the control processor (core_clk / 2), stops low
       during core_rst_n as the Sieradz-CCP integration notes give under
       Clocks
   * - axi_awaddr
     - in
     - 12
     - ctl_clk
     - west
     - write address (byte address, bits 1:0 ignored)
   * - axi_awvalid, axi_awready
     - in, out
     - 1, 1
     - ctl_clk
     - west
     - write address handshake
   * - axi_wdata
     - in
     - 32
     - ctl_clk
     - west
     - write data
   * - axi_wstrb
     - in
     - 4
     - ctl_clk
     - west
     - write strobes; only 4'b1111 is accepted
   * - axi_wvalid, axi_wready
     - in, out
     - 1, 1
     - ctl_clk
     - west
     - write data handshake
   * - axi_bresp
     - out
     - 2
     - ctl_clk
     - west
     - 2'b00 OKAY, 2'b10 SLVERR
   * - axi_bvalid, axi_bready
     - out, in
     - 1, 1
     - ctl_clk
     - west
     - write response handshake
   * - axi_araddr
     - in
     - 12
     - ctl_clk
     - west
     - read address
   * - axi_arvalid, axi_arready
     - in, out
     - 1, 1
     - ctl_clk
     - west
     - read address handshake
   * - axi_rdata
     - out
     - 32
     - ctl_clk
     - west
     - read data (0 with SLVERR)
   * - axi_rresp
     - out
     - 2
     - ctl_clk
     - west
     - 2'b00 OKAY, 2'b10 SLVERR
   * - axi_rvalid, axi_rready
     - out, in
     - 1, 1
     - ctl_clk
     - west
     - read data handshake
   * - ts_reset
     - in
     - 1
     - core_clk
     - west
     - timestamp reset request; each rise is one request
   * - link_clk
     - in
     - 1
     - (clock)
     - north
     - serializer word clock, 80 MHz
   * - link_rst_n
     - in
     - 1
     - async
     - north
     - link-domain reset, active low
   * - rdo_data
     - out
     - 16
     - link_clk
     - north
     - readout word
   * - rdo_valid
     - out
     - 1
     - link_clk
     - north
     - rdo_data holds a word, which stays until it moves, across a core
       reset too
   * - rdo_ready
     - in
     - 1
     - link_clk
     - north
     - the serializer takes the word at this edge
   * - scan_clk
     - in
     - 1
     - (clock)
     - west
     - scan shift clock, 25 MHz
   * - scan_en
     - in
     - 1
     - scan_clk
     - west
     - shift enable, 0 in func
   * - test_mode
     - in
     - 1
     - static
     - west
     - selects scan_clk at every root and holds resets inactive, 0 in func
   * - scan_in, scan_out
     - in, out
     - 20, 20
     - scan_clk
     - north, west
     - chains 0 to 15 pass through the channels and their ports stand on the
       north edge above their channel, 16 to 19 are the top's, on the west edge

Channel ports
-------------

adc_dclk, adc_data and ts_sync sit on the south edge within 600 um of its
middle. All other ports sit on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - adc_dclk
     - in
     - 1
     - (clock)
     - ADC clock from the top's spine
   * - adc_rst_n
     - in
     - 1
     - async
     - ADC-domain reset
   * - adc_data
     - in
     - 80
     - adc_dclk
     - samples, as adc_data_chN at the top
   * - ts_sync
     - in
     - 1
     - adc_dclk
     - clears the timestamp; one cycle
   * - core_clk
     - in
     - 1
     - (clock)
     - core clock from the top's tree
   * - core_rst_n
     - in
     - 1
     - async
     - core-domain reset
   * - run
     - in
     - 1
     - core_clk
     - run bit from the register file
   * - idle
     - out
     - 1
     - core_clk
     - the channel holds no window or record and has seen run low
   * - rec_data
     - out
     - 48
     - core_clk
     - record
   * - rec_valid, rec_ready
     - out, in
     - 1, 1
     - core_clk
     - record handshake; a record moves on an edge with both high
   * - cfg_addr
     - in
     - 10
     - core_clk
     - configuration address (below)
   * - cfg_wdata
     - in
     - 32
     - core_clk
     - configuration write data
   * - cfg_write
     - in
     - 1
     - core_clk
     - with cfg_select, a write; without it, a read
   * - cfg_select
     - in
     - 1
     - core_clk
     - one cycle per access
   * - cfg_rdata
     - out
     - 32
     - core_clk
     - read data, timed as given under Configuration bus
   * - evt_window, evt_drop, evt_cluster
     - out
     - 1 each
     - core_clk
     - one-cycle pulses: a window announced, a window dropped, a cluster
       record written
   * - scan_en, test_mode
     - in
     - 1 each
     - scan_clk
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - scan_clk
     - chain 0 on adc_dclk, chains 1 to 3 on core_clk

Configuration bus
-----------------

The top drives one bus to the four channels and u_t2d. An access is one
core_clk cycle with cfg_select high. With cfg_write high it is a write of
cfg_wdata. With cfg_write low it is a read, and cfg_rdata holds the result
from the rising edge after the one that samples the read until the next
read. The top issues at most one access every four cycles. Template read
data comes from the register that also takes the template words of a pass,
so after a template read cfg_rdata holds only until the next read or the
next pass.

.. list-table:: Channel configuration addresses
   :header-rows: 1

   * - cfg_addr
     - Name
     - Bits
     - Function
   * - 0x000
     - THRESHOLD
     - 9:0
     - trigger threshold, compared with sample minus pedestal
   * - 0x001
     - PEDESTAL
     - 9:0
     - pedestal subtracted from every sample
   * - 0x002
     - PRETRIGGER
     - 5:0
     - words before the trigger word, 0 to 32 (larger values store 32)
   * - 0x003
     - EDGE_THRESHOLD
     - 11:0
     - first-difference threshold of the cluster marker, unsigned
   * - 0x004
     - TEMPLATE_BANK
     - 0
     - template bank used by passes
   * - 0x200 to 0x3FF
     - TEMPLATE
     - 31:0
     - template word cfg_addr[8:1], low half when cfg_addr[0] is 0, high
       half when 1

Unused bits read as 0. All settings but TEMPLATE reset to 0.

Registers
---------

The byte addresses below are those of axi_awaddr and axi_araddr. Every
register is 32 bits wide. core_rst_n resets every register but T2D and
TEMPLATE, which keep their contents through every reset and are undefined
after power-up until written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ID
     - RO
     - 0x4343_5001 in release 1.0, 0x4343_5002 in revision 1.1, 0x4343_5003
       in revision 2.0
   * - 0x004
     - CONTROL
     - RW
     - bit 0 run
   * - 0x008
     - STATUS
     - RO
     - bit 0 idle, bit 1 run, bit 2 rdo_full (from revision 1.1), bits 11:8
       channel idle (channel 0 in bit 8); see STATUS below
   * - 0x00C
     - T2D_SHIFT
     - RW, run setting
     - bits 3:0, right shift of the cluster time before the table
   * - 0x010
     - TEMPLATE_CHANNEL
     - RW
     - bits 1:0, channel whose templates appear at 0x800
   * - 0x020 + 4c
     - WINDOWS_CHc
     - RO
     - windows opened by channel c
   * - 0x040 + 4c
     - DROPPED_CHc
     - RO
     - windows dropped by channel c
   * - 0x060 + 4c
     - CLUSTERS_CHc
     - RO
     - cluster records of channel c
   * - 0x100 + 0x40c + 4r
     - channel c setting r
     - RW, run setting
     - r = 0 to 4 as in the configuration table
   * - 0x400 + 4i
     - T2D[i]
     - RW, table
     - bits 15:0, drift distance for index i (0 to 255)
   * - 0x800 + 4i
     - TEMPLATE[i]
     - RW, table
     - half-word i of the templates of channel TEMPLATE_CHANNEL: word i/2,
       low half for even i

A run setting write, or any access to a table (T2D or TEMPLATE), while
CONTROL.run is 1 or STATUS.idle is 0 gets SLVERR, changes nothing and reads 0.
Run settings can be read at any time. Any other address, and a write to an RO
register, gets SLVERR.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Release 1.0
     - Revisions 1.1 and 2.0
   * - 0
     - idle
     - every channel idle and no record held in the top, as in the
       specification's register access rules
     - as in release 1.0
   * - 1
     - run
     - CONTROL.run
     - as in release 1.0
   * - 2
     - rdo_full
     - reserved, reads 0
     - 1 while the readout FIFO holds 64 records
   * - 7:3
     -
     - reads 0
     - reads 0
   * - 11:8
     - channel idle
     - idle output of channel c in bit 8 + c
     - as in release 1.0
   * - 31:12
     -
     - reads 0
     - reads 0

idle and the channel idle bits are registered, so a read shows them as they
were one core_clk cycle before the access cycle. rdo_full has no register in
the register file and is taken with the rest of the read data in the access
cycle.

rdo_full is 1 while the readout FIFO holds its full 64 records. The packer
then waits, and records back up into the arbiter and the channels until
rdo_ready lets words leave again. A record counts from the core_clk edge that
writes its fourth word. It stops counting once its fourth word has moved at
the readout port and the link side's count of sent records has crossed to
core_clk, through a two-register synchronizer and one more register. rdo_full
therefore falls on the third core_clk edge after the link_clk edge that
follows the move, or one edge later when the count changes inside the setup
or hold window of a core_clk edge. With records waiting, the packer writes
the next record at one word a cycle, so the bit rises again four core_clk
cycles later at the earliest.

Each reset acts on rdo_full as follows in revisions 1.1 and 2.0. In release
1.0 bit 2 reads 0 in every case.

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is asserted
     - First access after it ends
   * - core_rst_n
     - No access is accepted. The write side is cleared at the assertion, so
       the bit is 0.
     - 0. The write side stays cleared until the link side releases it, and
       the bit stays 0 until the FIFO holds 64 records again.
   * - link_rst_n
     - Accesses are accepted. link_ready falls at the assertion and reaches
       core_clk through two registers, so the write side is cleared and the
       bit reads 0 from the third core_clk edge after the assertion (the
       fourth when the assertion falls inside the setup or hold window of the
       first edge). An access taken before that edge may read either value.
       The bit then stays 0 while link_rst_n is asserted.
     - 0. The FIFO was emptied, and the write side is released only after
       the read side has left reset and has seen the write side cleared.
       From that release, 64 records take at least 256 core_clk cycles.
   * - adc_rst_n
     - Accesses are accepted. The readout FIFO is not reset, and the bit
       shows it as in normal operation.
     - The FIFO as it stands: 1 if it stayed full with rdo_ready low.

Record formats
--------------

.. list-table:: Channel records, rec_data[47:0]
   :header-rows: 1

   * - Type (47:46)
     - Record
     - Fields
   * - 2'b01
     - header
     - 45:38 window sequence number, 37:32 effective pre-trigger Q,
       31:0 start timestamp (two's complement)
   * - 2'b10
     - cluster
     - 45:36 amplitude, 35:32 phase, 31:0 cluster time in samples (signed)
   * - 2'b11
     - trailer
     - 45:38 window sequence number, 37:30 cluster records of the window
       (saturating at 255), 29 aborted, 28 subtraction limit reached,
       27:0 zero

Readout framing
---------------

Each record leaves as four words. Its 60-bit payload P is sent as word 0
``{1, P[59:45]}``, word 1 ``{0, P[44:30]}``, word 2 ``{0, P[29:15]}`` and
word 3 ``{0, P[14:0]}``.

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Header and trailer
     - Cluster
   * - 59:58
     - channel
     - channel
   * - 57:56
     - type
     - type
   * - 55:46
     - record bits 45:36
     - amplitude
   * - 45:42
     - record bits 35:32
     - phase
   * - 41:16
     - record bits 31:6
     - cluster time bits 25:0
   * - 15:10
     - record bits 5:0
     - drift distance bits 15:10
   * - 9:0
     - 0
     - drift distance bits 9:0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read presented together
     - the write is taken first; a read of the same address returns the new
       value
   * - AXI read and write to one register in successive transactions
     - strictly in the order taken; one transaction at a time
   * - table or setting write while running or not idle
     - SLVERR, nothing changes
   * - run bit cleared while windows are in flight
     - every window already opened completes with its trailer; idle rises
       after the last record has left the readout FIFO
   * - several channels with records in one cycle
     - round robin from the channel after the last grant
   * - rec_ready low
     - the channel's record FIFO fills, then its marker waits; windows wait
       in the ring and new triggers are refused once they no longer fit
   * - ring full
     - new words are discarded, triggers are refused and counted, and after
       writing resumes triggers are refused until Q+1 words have been written
       in a row
   * - trigger on the ts_sync edge
     - the window takes the cleared count, start timestamp -Q
   * - timestamp reset inside a window
     - cluster times restart at the flagged word
   * - crossing inside the current span
     - ignored, not counted
   * - crossing just after a span
     - opens a window with a shortened pre-trigger
   * - STATUS read while the readout FIFO fills or a record leaves
       (revisions 1.1 and 2.0)
     - rdo_full shows the FIFO as it stands before the core_clk edge that
       ends the access cycle; a fourth word written on that edge is not yet
       counted
   * - readout reset while a record is half sent
     - link_rst_n: the word in flight is lost and the first word after reset
       carries the marker; core_rst_n: the read side completes the record
       first
