ECO 1's rerouted nets on release 1.1 at release 1.6 (eco6)
==========================================================

ECO 1 on the layout full7 (run eco4) routed 256 nets again against the goal of 255. This
record finds where those nets came from, and the change to the ECO stage that eco6 and
its sign-off use.

Counting
--------

Sign-off's ``nets_rerouted`` follows the nets of the final DEF whose wiring differs from the
release's ``finish.def``, new nets included, within three. The count below is made the same
way by a short script on the two DEFs (not kept in the project), and split three ways:

- nets of the release whose pins the ECO changed (the patch's inputs, the clock leaves
  that the new flops join, the scan links that they split, the copies of reset and scan
  enable that their pins move to, the nets that repair buffers split);
- nets of the release whose pins are as before but whose wiring moved;
- new nets (100 in eco4).

For eco4: 72 nets with changed pins, 87 with moved wiring alone, 100 new: 259 in the DEF,
256 by sign-off. The nets with changed pins vary little between the tries below (70 to
73); the moved ones are the part that varies.

Where the moved nets come from
------------------------------

The ECO stage was run again outside the build with its DEF written after each routing
round. The first detailed-routing round makes 86 of the 87; the round that routes the two
hold delay cells one more; the last pass none. So the second round, which the record of
eco4 had named as the cause, moved one neighbour; the delay cells' own nets (two new, two
split) would count in any round.

The first routing pass was stopped after its first iteration (``-droute_end_iter 0
-quick``; 83 markers after that iteration), and the 95 markers that it left were read: 86 on
Metal2 (73 shorts, 12 spacing, one notch), 65 of those between a net that the ECO touches
and an untouched routed neighbour; 78 of the 95 lie within 6 um of the origin of a new
cell. A new cell is legalized into a gap between routed cells, and the router reaches its
pins on Metal2 beside their wires; each marker is cured by moving the neighbours' wires,
and each neighbour moved counts as a rerouted net.

Long new wires play a smaller part: the long clock-leaf wires to
seven of the new flops (leaves 260 to 340 um away, because every nearer leaf within the
0.2 ns arrival window holds eight loads) and the long scan links cross the configuration
block, and about twenty of the moved nets lie along them, away from any new cell; but the
markers of the first pass lie at the new cells.

What was tried
--------------

Each try changed one or two things in a copy of ``flow/eco.tcl`` and was routed with four seeds of
the router (``-or_seed`` 0 to 3), since a single run moves by some fifteen nets with any
change to the order of work. The figure is the count of changed release nets (the first two
kinds above); new nets add 100 or 101.

.. list-table::
   :header-rows: 1

   * - try
     - seeds 0 to 3
     - mean
     - first-pass markers
   * - eco4's stage as committed
     - 159 184 164 177
     - 171
     - 83
   * - one free site each side of every new cell (adopted)
     - 148 160 147 147
     - 150
     - 59
   * - two free sites each side
     - 175 172 160 154
     - 165
     - 68
   * - no padding on new cells at all (drops the one site that the rules ask beside cells of five or more signal pins, so the new flops lose it)
     - 162 176 156 162
     - 164
     - 75
   * - scan link chosen by the wire that it routes anew, no padding on new cells
     - 173 172 174 168
     - 172
     - 77
   * - adopted padding, and the scan link by the wire routed anew
     - 146 154 153 141
     - 149
     - 64
   * - adopted padding, and pins of reset and scan enable sent to a copy that the ECO touches anyway where one lies within 20 um of the nearest
     - 150 150 154 151
     - 151
     - 62
   * - adopted padding, and Metal2 at 0.7 in the incremental global route
     - 171 155 175 163
     - 166
     - 55
   * - adopted padding, and nets whose pins end as they started (scan_en, clk) keep their wires
     - 160 159 133 139
     - 148
     - 56

Only the padding lowered the count at every seed. The scan-link and wire-keeping changes
move the mean by less than the spread between seeds and were not taken; two sites push the
cells further from their drivers and lose what one site gained. The router's seed stays at
its default in the flow.

Result
------

``flow/eco.tcl`` (commit ``0ea6f76``) pads every new cell with one free site each side in
each legalization of the stage. eco6, the stage at that commit on full7: 100 cells added
(88 patch, 10 repair, 2 hold delay), none moved, 0 router violations, 148 release nets
changed (72 with changed pins, 76 moved) and 100 new. GDS sha256 ``72cb46ac...``.

Sign-off of eco6, each run on the same build:

- eco6 (``--record``, commit ``1e82a97``): every check passed but goals, which failed only
  because the pending row for ``nets_rerouted`` no longer covered a miss (244, at most 255).
  The row was removed (``672ddef``).
- esign6 (``--record``, commit ``672ddef``): SIGNOFF PASS (31 passed); setup +0.921 ns
  (slow), hold +0.062 ns (fast), 34.47 mW, 100 cells added, none moved, 244 nets rerouted.
- erel1 (``--release``, commit ``672ddef``): SIGNOFF PASS (32 passed), record matched; the
  ECO's configuration lists no fault.
- ``make eco-checks``: 7 passed, 0 failed.
- ``make eco-gds`` in a fresh clone of ``7851c7e`` with an empty build folder rebuilt
  full7 and eco6 to the same GDS sha256 (``72cb46ac...``).
- ``.ci/run`` with an empty HOME in a fresh clone of ``7851c7e``: 25 passed, 0 failed in
  11.3 minutes.

By sign-off's count (the changed release nets plus the new ones, less three or four), the
seeds of the adopted stage give about 244, 256, 243 and 243: one seed of four is over the
goal, so the margin is no larger than the spread of the router.

Not done: the clock leaves of the far flops stay 260 to 340 um away, since the tree is kept
and every nearer leaf is full; the hold delay cells are still found only after extraction
and routed in a second round.
