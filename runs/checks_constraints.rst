Constraints table against the constraints files
===============================================

``make check-constraints`` runs scripts/check_constraints.py, which reads
every command of constraints/ccp_channel.func.sdc, ccp_channel.shift.sdc,
ccp_top.func.sdc and ccp_top.shift.sdc and the four tables of the
Sieradz-CCP constraints reference. It expands the files' variables, the
top's scan-port loop and the shift file's filter over all_inputs, and
writes each command in the normalized form that the tables use. A clock,
case analysis, exception, latency, uncertainty or port budget without a
row fails, and so do a row that names a command the file does not hold, a
row without a reason and a line that cannot be read. ``--sdc
LEVEL.MODE=PATH`` and ``--doc PATH`` point the script at copies.

While the tables were written, the channel's shift file gained the
set_clock_latency -source pair on adc_dclk (-early -0.3 ns, -late 0.3 ns)
and the top's func file a new comment on the scan-port budgets. Both were
read again before the last run. The latency pair has its own row in
'ccp_channel, shift', and the scan-port rows of 'ccp_top, func' give the
new reason. The commands themselves are unchanged in the top's file.

Current files::

   constraints: constraints/ccp_channel.func.sdc: 34 commands read, 28 need a row
   constraints: constraints/ccp_channel.shift.sdc: 23 commands read, 17 need a row
   constraints: constraints/ccp_top.func.sdc: 59 commands read, 53 need a row
   constraints: constraints/ccp_top.shift.sdc: 17 commands read, 11 need a row
   constraints: PASS

Bad inputs
----------

Copies were written under /var/cache/ccp-h2, and the script was pointed at
them with ``--sdc`` or ``--doc``. The real files were not changed.

A copy of ccp_channel.func.sdc with one more command, continued over two
lines::

   set_false_path -from [get_clocks core_clk] \
       -to [get_ports {rec_data[*]}]

   constraints: /var/cache/ccp-h2/extra_false_path.sdc:79: no row in 'ccp_channel, func': set_false_path -from clocks(core_clk) -to ports(rec_data[*])
   constraints: FAIL 1 findings

A copy of the reference without the row of ``set_case_analysis 0
ports(scan_en)`` in 'ccp_channel, func'::

   constraints: constraints/ccp_channel.func.sdc:19: no row in 'ccp_channel, func': set_case_analysis 0 ports(scan_en)
   constraints: FAIL 1 findings

A copy with the reason of the test_mode row in 'ccp_channel, shift'
emptied, and a set_multicycle_path added to the scan_en row::

   constraints: /var/cache/ccp-h2/reason_and_ghost.rst:421: row has no reason
   constraints: /var/cache/ccp-h2/reason_and_ghost.rst:424: row names a command that constraints/ccp_channel.shift.sdc does not hold: set_multicycle_path -from clocks(scan_clk) -setup -to clocks(scan_clk) 2
   constraints: FAIL 2 findings

A copy without the set_clock_latency row::

   constraints: constraints/ccp_channel.shift.sdc:17: no row in 'ccp_channel, shift': set_clock_latency -early -source -0.3 ports(adc_dclk)
   constraints: constraints/ccp_channel.shift.sdc:18: no row in 'ccp_channel, shift': set_clock_latency -late -source 0.3 ports(adc_dclk)
   constraints: FAIL 2 findings

A copy of ccp_top.func.sdc with eight lines added at its end: an unclosed
bracket, an unset variable, a set_clock_sense, get_ports with -filter, a
puts, a set_clock_latency -source -min and -max pair on the core_clk port,
and a misspelt option::

   constraints: /var/cache/ccp-h2/unreadable.sdc:116: cannot parse: missing ']'
   constraints: /var/cache/ccp-h2/unreadable.sdc:117: cannot parse: variable no_such_ports is not set
   constraints: /var/cache/ccp-h2/unreadable.sdc:119: cannot parse: get_ports takes one list of names here
   constraints: /var/cache/ccp-h2/unreadable.sdc:120: cannot parse: unknown command puts
   constraints: /var/cache/ccp-h2/unreadable.sdc:123: cannot parse: set_max_delay option -frm is not read
   constraints: /var/cache/ccp-h2/unreadable.sdc:118: no row in 'ccp_top, func': set_clock_sense -positive pins(u_x/Y)
   constraints: /var/cache/ccp-h2/unreadable.sdc:121: no row in 'ccp_top, func': set_clock_latency -min -source 0.1 ports(core_clk)
   constraints: /var/cache/ccp-h2/unreadable.sdc:122: no row in 'ccp_top, func': set_clock_latency -max -source 0.4 ports(core_clk)
   constraints: FAIL 8 findings

Two small files put a set_false_path where the reading does not reach it,
in a branch of if that is not taken and in a loop over an empty list. Each
was passed as the channel's shift file, and each line was reported (beside
the rows that the small file does not match)::

   constraints: /var/cache/ccp-h2/branch.sdc:3: cannot parse: set_false_path in a branch of if that this reading does not take
   constraints: /var/cache/ccp-h2/empty_loop.sdc:3: cannot parse: set_false_path in a loop over an empty list

.. list-table::
   :header-rows: 1

   * - Input
     - Findings
     - Exit
   * - current files and reference
     - 0
     - 0
   * - extra set_false_path
     - 1
     - 1
   * - scan_en row deleted
     - 1
     - 1
   * - empty reason, row for a command not held
     - 2
     - 1
   * - latency row deleted
     - 2
     - 1
   * - unreadable lines and new commands
     - 8
     - 1
   * - set_false_path in an untaken branch
     - 17 (1 on the line)
     - 1
   * - set_false_path in an empty loop
     - 18 (1 on the line)
     - 1

Not checked
-----------

The check compares the tables with the files and judges nothing else.
Whether an exception is true is left to the sign-off command's crossing
check, and the budgets' values to its timing check. Derates, drivers and
loads are read but need no row. The flow's own flow.sdc files are not read.
The CI step was added to scripts/ci.sh, but ci.sh itself was not run, since
its other steps build into the flow folders. Only ``make
check-constraints`` was run.
