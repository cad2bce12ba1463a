Closure of the fixed RTL
========================

The netlist of commit 9c3d24c (127,297 cells, review cases R3-5, R3-8 and R3-9 fixed) was taken through the flow with the sample region and both modes timed. Five layout runs followed, each from the stage that changed, at six threads. Run ``layout_m3`` is the one that the release run rebuilds from a clean checkout.

Cause
-----

The first layout (run ``fixed_first``) read +0.284 ns of core setup slack in the flow, and sign-off's slack check read -0.319 ns on it, with one pin at 333 fF against the 300 fF limit::

    fail setup/func/slow_1p08V_125C: -0.31949 ns (at least 0), u_core_domain.u_dispatcher.stage_beam[3][1]$_DFF_PP0_/Q to u_core_domain.u_dispatcher.load_data[14]$_DFF_P_/D
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _125778_/X 333 fF (at most 300)

The failing paths are the dispatcher's beam select into its load register. Since the sample region holds the input FIFO's read multiplexer in the west, their last gates (an ``a22oi_1``, a ``buf_1`` and a ``nand4_1``) drive 100 to 250 fF of wire each, and a path is load-dominated over most of its 6.9 ns. Two differences between the flow and sign-off weigh most on such paths. The platform's wire settings give the vias a tenth of the kit's resistance per cut, and sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, where the flow used one value for both. The flow read these paths 0.6 ns better than sign-off, so repair never touched them.

Fix
---

- The wire settings give the vias the kit's resistance (20 ohm for Via1 to Via4).
- After routing, the ECO and finish stages read the extraction per corner with sign-off's capacitance scale.
- Setup is repaired to 0.4 ns at the tree and global route, and to 0.15 ns in the ECO, which now also runs when setup is under that margin. The dispatcher's nets read 0.4 to 0.8 ns slower after detailed routing than at global route, so only the ECO sees them as they are.
- ``repair_design`` keeps 15% of capacitance in hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup, slow (ns)
     - Sign-off setup (ns)
     - Hold, fast (ns)
     - Routed utilization
   * - ``fixed_first``
     - fixed RTL, sample region, both modes
     - +0.284
     - -0.319 (and 333 fF)
     - +0.062 (flow), +0.064 (sign-off)
     - 61.75%
   * - ``layout_via``
     - kit via resistance
     - +0.086
     - not run
     - +0.083
     - 61.70%
   * - ``layout_margin``
     - setup margin 0.4 ns at the tree and global route
     - +0.034
     - not run
     - +0.128
     - 62.09%
   * - ``layout_margin2``
     - and in the ECO, capacitance margin
     - +0.428
     - -0.117
     - +0.092
     - 61.80%
   * - ``layout_m3``
     - ECO and finish on per-corner parasitics
     - +0.181
     - +0.320
     - +0.087 (flow), +0.092 (sign-off)
     - 61.81%

Sign-off's slack and electrical checks passed on ``layout_m3`` (42 of 42 and 19 of 19 items). The flow now reads setup 0.14 ns worse than sign-off on that layout, where it read 0.6 ns better before.

Not done
--------

The placement stages still estimate with one capacitance for both corners. Scaling it per corner from placement on was not tried, because it changes every repair of the flow and the utilization had 0.7 points left to the 62.5% ceiling of the routed check.
