Minimum-area markers of the top's DRC with the extra rules
==========================================================

``make top-drc-extra`` runs the sign-off command's drc check on the top
with the kit's extra rules. That check reads drc/checked.gds, in which each
channel is a black box, since the channel's own run passed DRC on the same
GDS file. That GDS keeps some Via2 instances of the channels near their
north edges but not the channel's Metal2 wire under them, so each via's
Metal2 pad (0.21 x 0.29 um, 0.061 um2) stands alone and breaks M2.d (a
minimum area of 0.144 um2, extra rule set 5).

scripts/check_min_area_markers.py (make check-drc-extra-markers) reads
every report of that run (the .lyrdb files in its drc folder) and, for each marker of a
minimum-area rule (M1.d to M5.d), merges the marker's layer in the top's
whole GDS (build/ccp_top/.../6_final.gds, the channels' layout included)
inside a 10 um window around the marker, and keeps the merged shapes that
touch the marker. The marker passes if their area reaches the rule's
minimum and the marker lies inside a ccp_channel instance. Clipping at the
window can only lower the area, so the measure can fail a good shape but
never pass a small one. Any other rule, an unreadable report, a marker
without a single polygon or a missing layer fails the check.

Run ccp_top_trial5_drc_extra
----------------------------

``nice make top-drc-extra SIGNOFF_TOP_CORES=4`` on the top of run
ccp_top_trial5 (commit d7e5a09 on the views of ccp_channel_eco_slew1),
from 23:38 UTC on 2026-12-26. Extra rule set 5 ended at 00:27 with 4
markers, all M2.d; sets 1, 2 and 3 and the main rules' front, back and
wells parts ended with none.

On the top's whole GDS::

   pass M2.d at (3308.535, 1558.995) to (3308.745, 1559.285): merged metal 0.901 um2, minimum 0.144, ccp_channel
   pass M2.d at (2594.775, 1557.315) to (2594.985, 1557.605): merged metal 2.061 um2, minimum 0.144, ccp_channel
   pass M2.d at (2168.055, 1558.995) to (2168.265, 1559.285): merged metal 0.901 um2, minimum 0.144, ccp_channel
   pass M2.d at (1027.575, 1558.995) to (1027.785, 1559.285): merged metal 0.901 um2, minimum 0.144, ccp_channel
   check_min_area_markers: 4 markers, 0 failed: PASS

Bad input: the same report against drc/checked.gds, the black-boxed GDS
that the drc check read, fails on every marker::

   FAIL M2.d at (3308.535, 1558.995) to (3308.745, 1559.285): merged metal 0.061 um2, minimum 0.144, outside every partition
   ...
   check_min_area_markers: 4 markers, 4 failed: FAIL

In the whole GDS each marker is the pad of two stacked VIA_Via2_YX
instances inside ccp_channel, on a channel Metal2 wire 0.2 um wide (4.4 um
long at three of them).
