.. ============================================================================
.. 025_tap_balance.rst  Tap balance after the clock leaf splits
.. ============================================================================

=======================================
Run 025: tap balance in the timing step
=======================================

Run 025 starts from the clock step of run 024 (``6_2_clock.odb``) and runs
the timing step of commit d39e73f, the final database, ``make handoff``, a
whole ``signoff run --record`` and the own checks, 8 threads, on a machine
shared with run 026. The clock step of commit d39e73f equals that of
commit ab5d9f1, so run 025 is the layout that a whole run of commit
d39e73f gives.

1 Cause and fix
===============

In run 024 the skew at SS rose to 82.1 ps, because a split added an
ICGx8DC clock pin and its wire to a tap that the trim had sized down to
BUFx8. The timing step now times the extracted tree at SS before it
repairs, sizes the tap of the latest sink one step up until the skew is
under 76 ps, and undoes a step that does not lower it. The sized taps keep
their nets' pins, so the extracted wire still holds while a step is
judged::

    clock skew before SS  82.2 ps, latest 309.8 ps at u_mem_port/request_data[191]$_DFF_P_/CLK
    tap clk_tree_2_0_1: BUFx8 to BUFx10, skew 76.1 ps
    tap clk_tree_0_0_0: BUFx10 to BUFx12f, skew 71.3 ps

The step also repaired 6 slew misses and 79 hold endpoints with 83
buffers. It opened 243 nets, 56 of them for split points on their pins,
and its detailed route ended in one attempt with no violation in 937 s;
130 nets changed their wires, 94 are new and none lost its wires.

2 Results
=========

The whole sign-off run gave ``SIGNOFF PASS zrop: 28 passed; not applicable:
lock, frozen, antenna, levels, faults, record``, with the views of this
layout in ``handoff/``. The lock check had no copy of the specification's
lock beside this checkout. Insertion and skew are from ``check-clock`` on
OpenRCX parasitics, the rest from sign-off.

=============================  ================  ================  ================
Item                           Run 022           Run 024           Run 025
=============================  ================  ================  ================
Clock-pin slew at TT           71.8 ps, 7 pins   57.4 ps           57.4 ps
Clock skew, SS, TT, FF         76.0, 61.2,       82.1, 64.1,       71.3, 55.5,
                               52.8 ps           54.1 ps           48.8 ps
Insertion, SS                  303.8 ps          309.8 ps          298.9 ps
Port-register skew, clk, SS    26.4 ps           33.5 ps           26.4 ps
Setup, func at SS              +7.9 ps           +7.7 ps           +8.0 ps
Hold, worst (shift at FF)      +10.0 ps          +7.2 ps           +6.3 ps
Hold, func at FF               +10.0 ps          +7.6 ps           +6.8 ps
Placed cells                   95,471            95,507            95,500
=============================  ================  ================  ================

The own checks (floorplan, yield rules, Vt share, clock at SS, TT and FF,
scan shift through the 16 chains and the four-state reset) all passed.

The hold margin is 3.7 ps lower than in run 022, on the scan-input paths
``scan_in[0]`` to ``u_reg_port/reg_rdata[18]`` in ``shift`` and
``scan_in[11]`` to ``u_input/g_convert[10].u_convert/depth_out[18]`` in
``func``, both at FF. The ECO's hold repair ends with a margin of 10 ps
on the parasitics it has, where opened and new nets are timed without
wire, and sign-off reads these paths lower once they are routed. Which of
their nets were opened was not traced. The margin is met and is listed as
a known weakness.

3 Decision
==========

The tap balance is adopted, and commit d39e73f is the flow of release 1.1.
Run 026 repeats this layout from a clean checkout.
