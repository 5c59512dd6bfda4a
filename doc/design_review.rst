Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second pass over the plan and the
specification added the cases C1 to C6, work on the readout reset added
C7, revision 1.1 added E1, and a review of the revision 2.0 plan (spare
cells and a new base) added S1 to S5. Each fault below was fixed in the
specification before the RTL was written, except where the table says
otherwise. The covering test is a run of a testbench (channel:
ccp_channel_tb, top: ccp_top_tb, named by its +test value) or a flow run
recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With release held by a stalled window, a trigger near the end of the
       free space opens a window whose last words are written only after the
       ring drains, about 2 us later, so the window has a seam.
     - high
     - A trigger opens a window only when the whole window fits between
       release and release + 256; otherwise it is refused and counted.
     - channel ringfull
   * - R2
     - A reset of the readout FIFO's write side in mid-record shifts every
       later record by the words already written; a core reset alone drops
       rdo_valid in mid-record.
     - high
     - Packer and arbiter reset with the FIFO write side, write pointer
       published at record boundaries, read side resets only at a record
       boundary, marker on the first word of every record.
     - top core_reset, top link_reset
   * - R3
     - After a reset of the ring, a window with a pre-trigger reaches back
       into words written before the reset, and release can overtake the
       head.
     - high
     - Triggers are refused until Q+1 words have been written in a row;
       release holds until the head has passed the pre-trigger plus 8.
     - channel adc_reset, channel core_reset
   * - R4
     - A core reset alone clears the timestamp-reset toggle and the ADC side
       sees a false edge, clearing every timestamp in mid-run. A trigger on
       the ts_sync edge could take the old count.
     - high
     - The timestamp-reset toggle is reset by adc_rst_n alone on both sides,
       so core_rst_n does not change it, and every other toggle crossing
       follows the cross-reset rule; a trigger on the ts_sync edge takes the
       cleared count.
     - top ts_reset, channel tsreset
   * - R5
     - The ADC baseline enters the amplitude, and each pass subtracts it too,
       leaving a dip that is marked as a false cluster.
     - high
     - A pedestal run setting is subtracted before the trigger and the
       smoothing.
     - channel basic
   * - R6
     - Release moves past a window that is still being read, so its unread
       words are overwritten.
     - medium
     - Release stays at the start of the oldest window whose last word has
       not been read.
     - channel ringfull
   * - R7
     - An edge in a window's last word takes its amplitude from the next
       window's samples, or waits for a word that never comes.
     - medium
     - The peak search and the pass stop at the window's last sample.
     - channel basic
   * - R8
     - After a stop, a table or template write meets a lookup or a pass
       still in flight on a single-port macro.
     - medium
     - Run bit and idle status; such accesses are accepted only while
       stopped and idle, otherwise SLVERR.
     - top stop_idle, top axi
   * - R9
     - About 1,110 nets past the east end of u_ch3 against about 500 tracks
       in a 120 um north strip.
     - high
     - Settings and templates live in the channels behind one configuration
       bus; AXI slave and register file at the west end; strip of 150 um.
     - top global route, congestion map in runs/
   * - R10
     - 52% utilization cannot be met in a 1,020 x 1,340 um channel.
     - high
     - The outline is derived from the placed-cell estimate at the chosen
       WORKBUF_DEPTH, planned at 1,060 x 1,440 um.
     - first channel synthesis, floorplan check
   * - R11
     - Balancing the top's registers against the channel pins puts the
       channel's registers 1.5 ns late; ctl_clk lands 1.4 ns after core_clk
       at the bridge.
     - high
     - Channel clock pins are sinks that carry the channel's insertion; the
       divider is clocked from an early tap.
     - check-clocks on the routed levels (release 1.1 build: ctl_clk to
       core_clk at the bridge 0.362 ns, core_clk skew across levels
       0.758 ns at the slow corner)
   * - R12
     - DIN and BM hold needs exceed the address pins' figures, and DOUT
       cannot reach registers in the east column without a buffer.
     - medium
     - Hold budgets per pin class; every DOUT register in the band its
       macro's pins face.
     - channel sign-off slack and electrical checks at every corner
       (release 1.1 build: hold +0.015 ns, worst SRAM input slew within
       its limit)
   * - R13
     - ADC port hold binds at the slow corner, where clock insertion is
       largest; delay sized at the fast corner fails there.
     - medium
     - About 1.45 ns of added delay a bit at the slow corner, checked at
       all three corners.
     - check-flat-timing and hold-report at three corners (release 1.1
       build: met at every corner and mode)
   * - C1
     - An edge whose amplitude is 0, an edge on the last sample, or an
       all-zero template leaves the retest finding the same edge forever;
       the channel never becomes idle.
     - high
     - No pass when the amplitude is 0; at most four passes per word, with
       a limit flag in the trailer.
     - channel pileup
   * - C2
     - With release crossing in Gray code one step per cycle, an emptied
       ring refuses triggers for about 8 us while release catches up.
     - medium
     - Release crosses as a held binary value with a toggle handshake and
       jumps to its target.
     - channel deadtime
   * - C3
     - A core reset released while rdo_ready is low clears the write
       pointer while the read side is still mid-record, so about 124 stale
       records are sent.
     - high
     - The link side holds the reset request until the record boundary and
       the write side stays in reset until the read side acknowledges. A
       record fetched when the cleared pointer reaches link_clk before the
       request is removed from the prefetch registers before it can move.
     - top core_reset, with the FIFO drained before its third reset
   * - C4
     - adc_rst_n alone in mid-window leaves the cluster finder waiting for
       the window's missing words, or fills them from the next window.
     - high
     - A reset of the ring flushes the core-side window pipeline; a window
       whose header was sent ends with an aborted trailer. The core side of
       the ring takes the reset on a core_clk edge.
     - channel adc_reset, channel event_reset, top adc_reset
   * - C5
     - A window that spans a timestamp reset gives cluster times from the
       old epoch, and a trigger on the ts_sync edge gives negative times
       that clip to the longest drift.
     - medium
     - Each word carries a timestamp-reset flag in ring bit 80; cluster time
       restarts at the flagged word, is signed, and negative times map to
       table index 0.
     - channel tsreset, top ts_reset
   * - C6
     - A crossing in the 32 words after a window with the full pre-trigger
       falls in no window and is not counted.
     - medium
     - Such a crossing opens a window at the word after the previous one,
       with a shortened pre-trigger.
     - channel deadtime
   * - C7
     - core_rst_n while rdo_ready is low at a record boundary clears the
       prefetch registers, so rdo_valid falls with the first word of the next
       record offered and not taken. No word is lost or repeated, but a
       serializer that expects rdo_valid to stay high until the word moves
       would see it withdrawn.
     - low
     - Fixed in the specification and the RTL after C3. An offered first
       word begins its record, so the clear waits until that record has
       moved. No first word is offered when a stale word can be fetched, so
       the C3 flush still holds.
     - top core_reset, with a first word offered and rdo_ready low across
       its fourth reset
   * - E1
     - With rdo_ready low the readout FIFO fills and records wait in the
       arbiter and the channels, then windows are refused, but no register
       shows that the link holds the readout back. A revision with that
       register but the ID 0x4343_5001 cannot be told from release 1.0 by
       software.
     - medium
     - Fixed in revision 1.1 by an ECO on release 1.0's routed top. STATUS
       bit 2 (rdo_full) reads 1 while the FIFO holds 64 records, and ID
       reads 0x4343_5002.
     - top rdo_full, core_reset and relay_hold, with STATUS read in the
       first access after each reset ends, and equivalence in the ECO's
       sign-off (ccp_top_eco1, release 1.1)
   * - S1
     - Spare groups are placed before global placement, so the scan stitch
       meets 40 spare sg13g2_sdfrbp_1 in the channel and 32 at the top. A
       stitch that traces each clock pin to its root stops on a tied clock;
       one that skips the spares still fails the chain count, and a spare
       with its scan enable tied low would put a stuck stage in any chain
       that took it.
     - high
     - The stitch and every scan count leave out instances named spare_*
       and list them apart. Spare registers keep D, SCD, SCE and RESET_B
       tied low and join no chain in the base. Their clock pins join
       core_clk, because sign-off fails a register that no mode clocks,
       and in the channel stay out of the tree: after the tree is built,
       each group's registers hang on a buffer of the group's own, fed from
       the nearest tree net with room. At the top they stay sinks of the
       tree builder, whose nets near the north strip have no room (the
       specification, section Spare cells).
     - CI's placed channel (stitch log and check_floorplan.py: spare groups,
       spare inputs tied, spare registers out of the chains); check-scan on
       the final databases of both levels; check-scan-spare-probe, a copy
       of the channel with spare_14_sdfrbp_1_1 spliced into chain 1, which
       the scan check fails (runs/checks_scan.rst)
   * - S2
     - Revision 1.1 needed 39 gates, four repeaters on a 4.9 mm wire, four
       sized-up drivers and a delay cell and diode near one block. Two
       groups of drive-1 cells beside the register file give too few
       buffers, no stronger driver, no delay cell and no diode.
     - high
     - Each group adds two buf_4, two dlygate4sd3_1 and one antennanp (29
       cells, 395.5 um2). The top has four groups beside the register file
       and bridge and four beside the packer and u_rdo_fifo.
     - the specification's section Spare cells (capacity beside each
       block); the metal-only ECO on this base, which is its own job
   * - S3
     - Skew across levels reached 0.760 ns against 0.8 after a third route
       that nothing measured. The top's rdo_data[8] output (+0.007 ns, fast
       shift) and the channel's scan_out[0] (+0.015 ns) are outputs that the
       hold passes do not time, and spare groups now stand in the readout
       band.
     - medium
     - The top's final route is measured (top-skew-gate) and routed again
       above 0.75 ns. At both levels the shift-mode port measurement
       (flow/shift_ports.tcl) puts a delay cell ahead of each output port
       buffer within 0.1 ns of a hold miss.
     - top-skew-gate and check-clocks on revision 2.0's build, the
       5_4_shift_ports logs of both levels, and the hold report
   * - S4
     - The first 24-cell group was 328.4 um2, not 310. The 52% target
       belongs to the stage after the tree and hold repair, so comparing
       the placed stage with it was wrong, and spares were both left out
       of and counted in the hold-cell area.
     - low
     - Figures for the 29-cell group: channel 20 groups, 7,910 um2, about
       0.5 points at every stage; top 16 groups, 6,328 um2. Spares count
       in utilization and standard-cell area and are never hold cells.
     - check-utilization and check-hold-area on revision 2.0's build, with
       spare cells listed apart
   * - S5
     - spare_<group>_<cell> names four nand2_1 of one group alike, and the
       database refuses a duplicate instance name.
     - low
     - spare_<group>_<cell>_<index>.
     - the spare-cell script on the channel in CI (channel_place step), and
       check_floorplan.py's spare-group check
