Antenna checks
==============

Each level's GDS is held to the kit's antenna rules by the kit's own deck,
run as shipped by scripts/check_antenna.py::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
     -rd input=6_final.gds -rd topcell=ccp_channel -rd report=ccp_channel.lyrdb -rd threads=2

The check fails on any marker. It also fails when klayout ends with an
error or passes ANTENNA_TIMEOUT (7,200 s), when the log does not reach the
deck's last rule (Ant.i), and when the report is missing, cannot be parsed,
names another top cell or lacks any of the deck's 31 rule categories. The
targets are check-antenna-channel and check-antenna-top (flow/antenna.mk).
The top's GDS holds the channels' layout too. The deck's limits, from its
rule file, are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
   * - Ant.b, cumulative metal area over gate area, no diode on the net
     - 200
   * - Ant.e, the same with a diode
     - 20,000
   * - Ant.d, cumulative via area over gate area, no diode
     - 20
   * - Ant.f, the same with a diode
     - 500

The deck sums every layer of a net at once, over the whole net, and counts
as a diode any source or drain diffusion of more than 0.16 um2 on the net,
a driving cell's included. In practice Ant.b applies only to nets with no
driver in the layout, which are the nets driven from a level's input pins.

Router and kit
--------------

OpenROAD's check_antennas, which the flow's repair reads, works layer by
layer from the tech LEF: a cumulative metal
ratio of 200 unless diffusion is joined at or below the layer, when a PWL
on the diffusion area applies (3,200 at 0.16 um2). It counts routed wires
only, with the gate area from the cell LEF. It is therefore stricter than
the deck for a net whose driver is joined only above a layer, and more
lenient by what it leaves out and the deck counts: the input pin's own
Metal1 and the port shape.

Release 1.0's top shows the difference. The axi_araddr[3] port net into
hold3728/A read 201.9 through Metal5 in the deck against 200, and the
router read::

   Net: axi_araddr[3]
     Pin:   hold3728/A (sg13g2_dlygate4sd3_1)
       Layer: Metal5
         Cumulative area ratio:  198.00
         Required ratio:  200.00 (Cumulative area)

The gap of 3.9 is the A pin's Metal1 (0.4221 um2 in the cell LEF) over its
gate (0.1092 um2), which is 3.87. For more pairs, the deck was run once on
the channel's GDS with its rule file swapped at run time (the deck's
drc_json_default variable, a copy of the kit's file with Ant_b at 100, kept
outside the repository), so that every net without a diode at 100 or more
gave a marker with its per-layer ratios (1,107 s of one core). Each
marker's gate was matched to its cell in the database. All 31 such nets
are channel ports:

.. list-table::
   :header-rows: 1

   * - Net, gate pin
     - Deck
     - Router
     - Deck less router
   * - adc_data[31], hold17911/A (sg13g2_dlygate4sd3_1)
     - 197.22
     - 191.82
     - 5.40
   * - cfg_wdata[8], input3130/A (sg13g2_buf_1)
     - 190.23
     - 188.58
     - 1.65
   * - cfg_addr[4], input3093/A (sg13g2_buf_2)
     - 181.10
     - 179.63
     - 1.47
   * - core_clk, clkbuf_0_core_clk/A (sg13g2_buf_8)
     - 138.58
     - 137.99
     - 0.59
   * - axi_araddr[3] at the top, release 1.0, hold3728/A
     - 201.9
     - 198.00
     - 3.9

The difference is a constant of the sink, not a share of the ratio: all
25 adc_data nets into sg13g2_dlygate4sd3_1 read 5.40 or 5.41 over the
router, which is the pin's Metal1 and a channel pin of about 0.167 um2
over the same gate (5.39). Over every input pin of the library the largest
such term is 9.2 (sg13g2_sighold SH, Metal1 7.47 and a pin on a 0.0975 um2
gate), then 5.7 (sg13g2_sdfbbp_1 SET_B) and 5.4 (sg13g2_dlygate4sd3_1 A). A
net with several sinks reads at most its worst pin's term.

Margin
------

The flow repairs every gate pin whose router ratio lies within 10% of its
limit (ccp_antenna::margin in flow/antenna_repair.tcl), and
check-antenna-margin-channel and check-antenna-margin-top fail when any
net of the final database does. A net that the router holds to 180 reads
at most 189.2 in the deck on the library's worst input pin, and at most
185.4 on the worst pair measured. A margin of 5% would leave 0.8 on the
worst pin. On release 1.1's databases the 10% margin takes 21 nets in the
channel and 7 at the top, one diode each, against 6 and 1 at 5%.

repair_antennas -ratio_margin does not serve for this. It chooses nets by a
check at the full limit, and the margin only sizes the repair of those:

.. list-table::
   :header-rows: 1

   * - Database
     - Router nets within the margin
     - repair_antennas -ratio_margin finds
   * - probe, nets at 0.60, 0.95 and 1.49 of the limit, margin 10 and 50
     - 2 and 3
     - 1 and 1 (GRT-0012)
   * - channel, release 1.1 final, margin 5 and 10
     - 6 and 21
     - 0 and 0

flow/antenna_repair.tcl therefore finds the pins itself from the verbose
report of check_antennas, puts a sg13g2_antennanp beside each (legalized
with every other cell locked), updates the global route of those nets
incrementally, destroys their wires and routes again, for up to the given
number of rounds.

The procedure was tried on release 1.1's routed channel before fill
(5_2_route.odb) in a session of its own, with ccp_antenna::repair 2 rounds,
touched nets only, and openroad at one thread::

   [INFO FLW-0111] antenna margin 10%, round 1: 23 gate pins within it
   [INFO FLW-0110] antenna margin: 23 diodes on 22 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.
   [INFO FLW-0111] antenna margin 10%, round 2: 3 gate pins within it
   [INFO FLW-0110] antenna margin: 3 diodes on 2 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Channel database
     - Nets within 10%
     - Worst ratio
     - Over the limit
   * - 5_2_route.odb, release 1.1
     - 22
     - 0.975 (_0153_, Metal4)
     - 0
   * - after round 1
     - 3 pins on 2 nets
     - 3.43 (net15103, Metal4)
     - 2
   * - after round 2
     - 0
     - 0.898 (cfg_addr[4], Metal4)
     - 0

The two nets over the limit after round 1 had each got a diode in that
round. Routed again, their gate pins place15103/A, _4105_/A and _4109_/A
read 1.1 to 3.4 times the limit on Metal3 and Metal4, layers on which the
router's view had not yet joined the diode or the driver, so one round is
not enough. The trial took 71 minutes, of which pin access was 18 minutes per
detailed route at one thread. The detailed router kept the other nets'
wires and ended each round with no violation. The repaired database was
not taken to GDS, so the deck has not been run on it.

Project margin check
--------------------

scripts/check_antenna_margin.py runs check_antennas -verbose on the final
database, parses every line of the report (an unknown line, a ratio
without its required ratio or a figure that is not a number fails the
check), lists the worst nets against their limits, and fails on any net
above 0.9 of a limit or any violation that the checker counts. It reads the
margin from flow/antenna_repair.tcl.

Its self-test (check-antenna-margin-selftest) builds a database with
sg13g2_inv_1 inputs on Metal2 wires at 0.60, 0.95 and 1.49 of the limit.
At a margin of 10% the check fails and names the two upper nets, at 0%
only the net over the limit, and a database with the 0.60 net alone passes
at 30% and fails at 50%. Bad reports, a missing database and a database of
another level are refused.

Results on releases 1.0 and 1.1
-------------------------------

The make targets were run on the databases of the release 1.1 build, with
klayout at two threads and openroad at one (the ECO top's deck run by the
same klayout command by hand):

.. list-table::
   :header-rows: 1

   * - Level
     - Kit deck
     - Time
     - Worst router ratio
     - Margin check (10%)
   * - ccp_channel
     - PASS, 0 markers
     - 1,102 s
     - 195.19 of 200 (net16430 at _7876_/A, Metal2)
     - FAIL, 21 nets within
   * - ccp_top (ECO 1)
     - PASS, 0 markers
     - 3,052 s
     - 193.84 of 200 (net1550 at wire1550/A, Metal2)
     - FAIL, 7 nets within
   * - ccp_top (release 1.0)
     - FAIL, 6 markers
     - 2,977 s
     - 198.00 of 200 (axi_araddr[3] at hold3728/A, Metal5)
     - FAIL, 8 nets within

On release 1.0's top the check fails as it must, with Ant.b_Metal5,
Ant.b_TopMetal1 and Ant.b_TopMetal2 on the two gate fingers of hold3728::

   marker Ant.b_Metal5 in ccp_top: metal ratio 201.9, diode no, gate polygon: (69.26,1754.725;69.26,1755.145;69.39,1755.145;69.39,1754.725)
   antenna: FAIL ccp_top, 6 markers

The margin check fails on every database, since those builds repaired to
the full limit. klayout used one core at two threads (101% of a CPU on the
channel) and peaked at 5.6 GB on the top.

The check's self-test (check-antenna-selftest, in CI) draws a 0.13 um2
gate with a Metal1 wire. A 2 mm wire without a diode gives seven Ant.b
markers (Metal1 to TopMetal2, ratio 2,463) and fails. A 1 um wire, and the
2 mm wire joined to a 0.36 um2 diode by Metal1 or only through Via1 and
Metal2, give none. A truncated report, a report without Ant.i, a report of
another top cell, a missing GDS, a wrong top cell and a time-out are
refused.

No credit for a diode joined only above
---------------------------------------

The earlier check ran a copy of the deck, edited at run time so that a
diode counted only where the layer itself joined it. It is no longer run.
The deck credits a diode that only Metal2 joins (the self-test's last
probe), so a lower segment is charged unprotected until that metal is
drawn. The router's own check already counts diffusion only at or below
each layer, and the margin check holds every net of both levels' databases
to it, so the project's stricter view is kept there, where it costs no
second klayout run. The edited copy found nothing that the shipped deck did
not on release 1.0 or 1.1 (channel 1,144 s, top 3,078 s with two threads).

Not checked
-----------

The router does not see inside the channel at the top, so a net that
crosses a channel pin is held to the margin only in each level's own
database. The diodes that flow/ccp_top/antenna.tcl puts at every channel
input and at every gate that a channel output drives cover it in the
deck. The deck's cumulative via rule (Ant.d, 20) has no router
counterpart; the router's cumulative via ratio is at most 1.65 on release
1.1 (Via4, at hold17063/A in the channel and hold3587/A at the top). Kit
and router figures were compared on the channel's ports and on one top
port, not on the top's other ports. The repair procedure has run only in
the trial above, not yet inside the flow at the channel's ECO stage or
after the top's detailed route.
