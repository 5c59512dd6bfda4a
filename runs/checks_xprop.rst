Four-state reset simulation
===========================

scripts/check_xprop.py builds the RTL of one level from its design file list
with the kit's SRAM and standard-cell models (``-DFUNCTIONAL``) in Icarus 13,
under tb/ccp_channel_xprop_tb.sv or tb/ccp_top_xprop_tb.sv. Every input is
driven (a ramp on adc_data, idle AXI, rdo_ready high), every clock runs, the
resets fall 1 ns after time zero and rise 100 ns later. From 100 ns after the
release the testbench samples each control output every 250 ps for 2 us and
counts the samples that are X or Z. Any such sample, a missing output line or
an unfinished run fails the check (``make check-xprop``).

Resets are driven from X to 0 rather than initialized to 0, because a
declaration initializer gives no negedge and the ctl_clk reset synchronizer,
whose clock is held by the divider in reset, then never clears. The first
version of the top testbench showed the AXI outputs unknown for this reason
alone.

Current RTL::

   xprop: ccp_channel idle           unknown in     0 of 8000 samples  ok
   xprop: PASS ccp_channel, 5 control outputs known after reset
   xprop: ccp_top axi_bvalid     unknown in     0 of 8000 samples  ok
   xprop: PASS ccp_top, 11 control outputs known after reset

Bad inputs
----------

Two copies of RTL files were written under build/checks/bad, each with one
reset assignment deleted, and passed to the script with ``--replace``:
ccp_record_fifo.sv without ``count <= '0`` and ccp_axi_slave.sv without
``axi_bvalid <= 1'b0``.

::

   xprop: rtl/ccp_record_fifo.sv replaced by build/checks/bad/ccp_record_fifo.sv
   xprop: ccp_channel idle           unknown in  8000 of 8000 samples  MISS
   xprop: ccp_channel rec_valid      unknown in  8000 of 8000 samples  MISS
   xprop: FAIL 2 control outputs of ccp_channel are X or Z after reset

   xprop: rtl/ccp_axi_slave.sv replaced by build/checks/bad/ccp_axi_slave.sv
   xprop: ccp_top axi_bvalid     unknown in  8000 of 8000 samples  MISS
   xprop: FAIL 1 control outputs of ccp_top are X or Z after reset

With PDK_ROOT pointing nowhere the script stops with
``xprop: FAIL missing file .../RM_IHPSG13_2P_256x32_c2_bm_bist.v``.

.. list-table::
   :header-rows: 1

   * - Input
     - Outputs unknown
     - Exit
   * - ccp_channel RTL
     - 0 of 5
     - 0
   * - ccp_top RTL
     - 0 of 11
     - 0
   * - record FIFO count without reset
     - 2 of 5 (idle, rec_valid)
     - 1
   * - AXI slave bvalid without reset
     - 1 of 11 (axi_bvalid)
     - 1
   * - kit models missing
     - not run
     - 1

cfg_rdata, rec_data and rdo_data are not judged. The channels' control
outputs inside the top are judged in the channel run only. The run holds
CONTROL.run at 0, so no window is opened and the SRAM read data stays
unknown behind its registers.
