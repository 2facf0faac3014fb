Clock trunk spacing
===================

The program's rule puts clock trunks on Metal4 and Metal5 at double spacing. The
router holds the trunk nets to a non-default rule with twice each layer's spacing, and
until now ``make check-rules`` only checked that every trunk net carried that rule and
stayed on those layers. A sixth figure now measures the spacing in the routed database:
every Metal4 and Metal5 shape of a trunk net (wires and via pads) against every other
shape on the same layer that runs beside it, whether a signal net, another trunk, the
supply or an SRAM pin or obstruction. Two shapes run beside each other when they overlap
along one axis, and the gap across is their distance. The bar is 0.42 um on both layers.

Before
------

On the layout of release 1.0 (the flow at ``a93a39e``) the figure read 2, both from one
short Metal4 piece of VSS, one of the rail stacks' jogs under a Metal5 strap, beside an
SRAM clock trunk::

    check_rules: 3847 trunk shapes on Metal4 and Metal5, against 0.42 um on Metal4 and 0.42 um on Metal5; nearest metal beside them: Metal4 0.34 um, Metal5 1.06 um
    check_rules: FAIL metal beside clock trunk wiring within twice the layer's spacing: 2
    check_rules:      VSS supply wire on Metal4 (675.74, 234.00) to (675.94, 234.72), 0.38 um from clknet_2_0_0_clk_sram9384
    check_rules:      VSS supply wire on Metal4 (675.74, 234.00) to (675.94, 234.72), 0.34 um from clknet_2_0_0_clk_sram9384

Every signal neighbour kept 0.42 um or more, so the detailed router applies the rule's
spacing to routed nets but only the layer's own 0.21 um to supply metal, which it takes
as fixed.

Fix
---

The route stage now collects the global-route guides of the trunk nets on Metal4 and
Metal5 and, for the detailed router alone, blocks every supply shape on those layers
within 0.42 um of such a guide with an obstruction one spacing wider than the shape.
The obstructions are removed once the router has finished, so the database carries none.
670 supply shapes were blocked. Everything up to the clock tree is unchanged, byte for
byte.

After
-----

===========================  ==========================  ==========================
figure (route stage log)     release 1.0                 ``f2cddcc``
===========================  ==========================  ==========================
trunk spacing figure         2 (nearest 0.34 um)         0 (nearest 0.46 um)
router markers               0                           0
setup, slow (flow's timer)   +1.046                      +1.046
hold, fast (flow's timer)    +0.086                      +0.086
cells                        50,975                      50,975
===========================  ==========================  ==========================

The failing case (``tests/cases/check_rules_trunk_spacing.sh``, run by
``make check-rules-case`` in CI and planted as the release fault
``trunk_at_single_spacing``) adds 2 um of Metal4 to a signal net at 0.21 um beside a
trunk wire, and the check fails on it::

    check_rules: FAIL metal beside clock trunk wiring within twice the layer's spacing: 1
    check_rules:      _00001_ wire on Metal4 (1417.27, 9.40) to (1417.47, 11.60), 0.21 um from cfg_clk
    trunk_spacing: the check failed as it must

Shapes that meet only corner to corner are not counted, since the rule speaks of wires
running beside the trunk; the kit's own spacing rules cover corners.
