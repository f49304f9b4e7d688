.. ============================================================================
.. integration.rst  ZROP integration notes
.. ============================================================================

=======================
ZROP integration notes
=======================

1 Block
=======

ZROP is a flat hard block, ``zrop``, placed 16 times on the chip, once in each
render backend. Its outline is an L whose notch in the upper right holds the
color backend's blend block. The port-level behaviour is given in ZROP
interface, and the design in ZROP specification.

The figures below are those of the frozen outline, which is routed but not
yet signed off.

======================  ====================================================
Item                    Value
======================  ====================================================
Bounding box            279.7 x 215.1 um, 1.3:1, origin at the lower left
Notch                   125.9 x 86.0 um in the upper right, inner corner at
                        (153.8, 129.1) um, snapped to the row grid
Signal layers           M1 to M7, with one M7 track in four left free for
                        chip routing over the block
Supply layers           M8 and M9 straps, VDD and VSS
Clocks                  ``clk`` 1.0 GHz, ``reg_clk`` 250 MHz, asynchronous
Macros                  13 fakeram macros, all inside the L
======================  ====================================================

2 Pins
======

Pins lie on the edges of their interfaces. The left edge carries, from the
top, the quad input over the upper half, the register port below it and the
scan ports at the bottom. The bottom edge carries ``clk`` and ``rst_n`` side by
side east of the header cache and the memory port east of them. The pass
masks lie on the notch's two inner edges, half on the vertical edge (M4) and
half on the horizontal edge (M5), where the blend block can reach them. The
upper edge of the box and its right edge carry no pins, because they face the
blend block and the neighbouring blocks.

The pin order is that of the placed database. The LEF abstract, which will
give the L by an OVERLAP obstruction over the notch, is not written yet.

3 Clocks and resets
===================

``clk`` enters on the bottom edge and feeds a tree whose root is planned near
the centroid of the L. ``reg_clk`` is asynchronous to ``clk``. In scan shift
both clocks come from one tester clock at 100 MHz, in phase.

Both resets are asynchronous inputs, each synchronized by two stages in its
own domain, and must be held low for at least 4 cycles of their own clock. At
power-up both must be applied. The backend's depth cache on the memory port
must be reset by the same ``rst_n``, because after a core reset both ends of
the credit link start again from zero credits. Each end counts credits from
its first cycle out of reset and sends its first credit no earlier than 16
cycles later, which allows the two ends to leave reset up to 15 cycles apart.

4 Timing budgets
================

The port budgets count from the mean clock arrival at the port registers.

===================  =========================================
Interface            Budget
===================  =========================================
Quad input           450 ps input delay
Pass masks           400 ps output delay
Memory port          550 ps input and output delay
Register port        1.6 ns input and output delay
===================  =========================================

Each port is driven by a BUFx4 and loads a 5 fF pin in the block's own
analysis. The register crossing and the reset inputs carry a maximum delay
and no hold check.

5 Power
=======

The block's grid ends in M8 and M9 straps. The chip is taken to feed each rail
from bumps at a 50 um pitch with 16 um pads, so each feed is the length of M9
strap under a pad. The static drop limit of 3% is the block's own share,
because the chip's drop adds to it. Each SRAM is taken at 2 mW, an estimate
resting on the typical-only fakeram views. Drop has not been analysed yet.

6 Hand-off views
================

The GDS, netlist, extracted parasitics, timing model, SDC and LEF abstract
with the pin order will be written by the flow once the block is routed.
None of them exists yet.
