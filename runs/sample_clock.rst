Sample clock tree and the sample region
=======================================

Run ``sample_region`` took the netlist of commit bdbc856 (``build/synth/tambourin.v``) from the floorplan to the GDS with the sample domain held in a placement region (``build/h_floor2``). Its flow is that of commit b93bff7, which times both modes from the tree on, with the region in the floorplan and placement stages. Run ``sample_control`` (``build/h_control``) is the same flow without the region. It gave every stage figure of run ``modes_split`` again, to the picosecond and the square micron, so its sign-off slack is taken from that run. Run ``final`` (layout of run ``route_gate_pin``, ``build/layout``) is the layout that signed off.

Cause
-----

The sample tree's root gate stands at the ``sclk`` pin in the north-west corner, but the placer took the whole sample domain east to the reader of the input FIFO, with nine in ten of its registers between x = 4.1 and 5.2 mm. The demodulators followed the FIFO storage, and the tree crossed most of the block to reach them::

    [INFO CTS-0901]  Latency 2507.6 - 2581.1 ps, skew 73.5 ps, largest slew at a register 92.5 ps, wire 86509 um

Read on the hand-off views' parasitics, as the clock check now does, that tree misses its limit in runs ``final`` and ``sample_control``::

    FAIL func slow sclk insertion_delay 2.765 ns, limit 2.700 ns

Fix
---

The floorplan makes a region along the north edge of the west region, under the beam pins, sized at twice the synthesized area of the sample registers and their fan-in logic (0.405 mm2, 102 rows). Global placement fills its group with every register clocked by ``sclk``, the logic on both sides of them and the sample clock controller. The read multiplexer of the input FIFO is in the region, and the core registers that take the read data are not, so the core clock carries the data east. The west pins moved below the region, and the region is removed at the end of detailed placement.

Three trials came first, and their faults shaped the fix:

- Run ``sample_fence`` (``build/h_floor``) put only the registers in the group and kept the region through the tree. The placer kept every other cell out of the region, so the logic sat along its edges and the register file was pushed into the middle band, which split the engines. Global routing ended with 601 gcell edges over the adjusted capacity, and the core clock's setup slack fell to 0.469 ns in the flow. The tree buffers, which join no group, were legalized outside the region, so the sample tree grew to 158,339 um with a slew of 195 ps at a register. Two root gates were pushed out of the region as well. The sample gate, which the register query had missed, ended 411.5 um from its pin, and the core gate, whose pin lay beside the region on the west edge, 367.3 um, so the routed layout check failed.
- Two trials (``domain_fences``) added a second region for the register domain on the west edge. The register file then stayed west, but the configuration bus crossing its east edge and the 1,256 storage outputs crossing the sample region's edge left 490 and 579 gcell edges over capacity in the congestion probe after detailed placement. They were stopped there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final``
     - ``sample_control``
     - ``sample_region``
     - ``sample_ports``
   * - ``sclk`` insertion delay, slow / fast (ns)
     - 2.765 / 1.269
     - 2.766 / 1.287
     - 1.670 / 0.750
     - 1.674 / 0.748
   * - ``sclk`` skew, slow / fast (ns)
     - 0.201 / 0.122
     - 0.176 / 0.137
     - 0.040 / 0.039
     - 0.046 / 0.035
   * - ``sclk`` insertion delay, slow / fast, flow's parasitics (ns)
     - 2.634 / 1.179
     - 2.635 / 1.190
     - 1.590 / 0.701
     - not measured
   * - ``sclk`` tree wire, tree builder's estimate / routed (um)
     - 86,509 / 92,941
     - 86,509 / 92,968
     - 75,714 / 79,706
     - 75,714 / 79,706
   * - ``cclk`` insertion delay and skew, slow (ns)
     - 2.551, 0.301
     - 2.544, 0.293
     - 2.744, 0.289
     - 2.720, 0.276
   * - ``pclk`` insertion delay and skew, slow (ns)
     - 1.749, 0.096
     - 1.710, 0.090
     - 1.739, 0.108
     - 1.749, 0.121
   * - ``cclk`` worst setup slack, slow, flow / sign-off (ns)
     - 1.012 / 1.239
     - 1.088 / 1.253
     - 0.782 / 0.223
     - 0.934 / 0.389
   * - worst hold slack, fast, flow / sign-off (ns)
     - 0.064 / 0.057
     - 0.068 / 0.082
     - 0.080 / 0.077
     - 0.076 / 0.075
   * - gcell edges over adjusted capacity after global routing
     - 3
     - 1
     - 4
     - 2
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - utilization, routed
     - 61.6%
     - 61.5%
     - 61.8%
     - 61.8%

Insertion delay and skew come from the clock check on the views' parasitics unless the row says otherwise. It ran in both modes on ``final``, ``sample_region`` and ``sample_ports``, which gave the same figures, and in the functional mode on ``sample_control``. The routed tree wire is the routed length of every net from the ``sclk`` pin through the tree's buffers and the root gate to the register pins. The gcell edges over capacity are one track over, and all have free tracks. Sign-off slack is from ``signoff run --only slack,electrical`` (``build/h_floor2/signoff_only`` and ``build/h_floor3/signoff_only``), whose slack group passed 42 of 42 items in both runs. Run ``sample_ports`` is ``sample_region`` from its placed database on, with the change to the tree stage described under Open.

The trees from the tree stage of ``sample_region``, for ``cclk``, ``sclk``, ``lclk`` and ``pclk``::

    [INFO CTS-0901]  Latency 2289.8 - 2491.3 ps, skew 201.4 ps, largest slew at a register 94.3 ps, wire 263991 um
    [INFO CTS-0901]  Latency 1534.2 - 1563.2 ps, skew 28.9 ps, largest slew at a register 69.7 ps, wire 75714 um
    [INFO CTS-0901]  Latency 1157.7 - 1296.7 ps, skew 139.0 ps, largest slew at a register 69.6 ps, wire 9803 um
    [INFO CTS-0901]  Latency 1509.9 - 1539.6 ps, skew 29.7 ps, largest slew at a register 67.4 ps, wire 67050 um

Core clock
----------

The core clock pays for the region. Its tree is 0.2 ns longer, because the core registers that spilled into the north-west now sit further east, and its setup slack at sign-off fell from 1.239 ns to 0.223 ns (0.389 ns in ``sample_ports``). In ``sample_region`` only two endpoints are below 0.9 ns, both in the dispatcher, where the read data fans out east to the memory wrappers::

    setup/func/slow_1p08V_125C  0.22321 ns, u_core_domain.u_dispatcher.stage_beam[3][0]$_DFF_PP0_/Q to u_core_domain.u_dispatcher.load_data[21]$_DFF_P_/D
    u_core_domain.u_dispatcher.load_data[28]$_DFF_P_  0.3518 ns

On the worst path a one-drive AND-OR gate at x = 2,864 um drives a slew buffer of drive one at 3,161 um, which drives a four-input gate at 4,036 um, and in the flow's report the last two stages take 1.28 and 1.99 ns. Both drivers are of the smallest size. The flow's figure for the path is 0.782 ns.

Open
----

The electrical group of sign-off failed on ``sample_region``. It passed on ``final`` and was not run on ``modes_split``, whose port ``cclk_rst_n`` drives one buffer alone, as in ``sample_control``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: cclk_rst_n

After placement the port drove a single buffer. By the end of the tree stage that buffer was gone, and the port drove the reset bypass multiplexer of ``u_core_clock`` (``_157163_``), a slew buffer and two hold buffers. Run ``sample_ports`` (``build/h_floor3``) ran the tree stage from the same placed database with every buffer on a port set ``dont_touch`` right after ``buffer_ports``, and routed on with the flow's other stages. ``cclk_rst_n`` kept its one buffer, and sign-off passed both groups::

    PASS  electrical   19 of 19 items passed, 391 s
    PASS  slack        42 of 42 items passed, 392 s
    figures: period_ns=7.843 setup_slack_ns=0.38885 hold_slack_ns=0.074909

That change belongs to the tree stage and is not in the flow yet, so the flow as it stands still builds the layout of ``sample_region``.

Not checked
-----------

The whole sign-off was run on none of these layouts. The change to the tree stage was tried on this one layout only, and the routed tree wire of ``sample_fence`` was not measured.

On the fixed RTL
----------------

The release layout (run ``layout_m3`` of the closure record, netlist of commit 9c3d24c, rebuilt byte for byte by the release run) keeps the region. Against the layout that signed off before (``final``), on the views' parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final``
     - ``layout_m3``
   * - ``sclk`` insertion delay, slow / fast (ns)
     - 2.765 / 1.269
     - 1.609 / 0.724
   * - ``sclk`` skew, slow / fast (ns)
     - 0.201 / 0.122
     - 0.069 / 0.046
   * - ``sclk`` tree wire, tree builder's estimate (um)
     - 86,509
     - 73,799
   * - ``cclk`` insertion delay and skew, slow (ns)
     - 2.551, 0.301
     - 2.680, 0.282
   * - core clock setup slack, slow, sign-off (ns)
     - +1.239
     - +0.320

The core clock lost 0.9 ns of setup slack with the region, because the FIFO's read data now crosses the block on the core clock. The closure record gives the paths and the flow changes that brought them back to a positive slack at sign-off.
