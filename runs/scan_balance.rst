Scan chains balanced within their domains
=========================================

In release 1.0 the core domain had five chains and each other domain one, so the sample domain's single chain of 4,106 flops set the tester's load length. The eight scan pins stay, and no chain may cross a domain, because each domain shifts on its own clock. The four domains hold 14,214 (core), 4,106 (sample), 325 (link) and 3,343 (register) scan flops. With one chain each for link and register, the core and sample domains share six chains, and four core chains with two sample chains give the shortest longest chain (3,554 flops). Any shorter longest chain needs five core chains and two sample chains, which is nine.

``flow/scan_chains.py`` now assigns chains 0 to 3 to the core and chains 4 and 5 to the sample domain. ``scan_in[4]`` and ``scan_out[4]`` moved from ``cclk`` to ``sclk`` in both modes' constraints and in the scan shift testbench. The scan check (``make scan-shift``) first holds every chain of the stitching record to its planned domain with ``tests/scan/chain_domains.py``, which was seen to reject a bad record (``tests/cases/scan_domains_bad_*``), and then shifts every chain in the four-state simulator.

.. list-table:: Chain lengths (flops)
   :header-rows: 1

   * - Chain
     - Domain, 1.0
     - Release 1.0 (layout run ``release``)
     - Domain, 1.1
     - Layout runs ``scan_balanced`` to ``scan_rcx``
   * - 0 to 3
     - core
     - 2,843 each
     - core
     - 3,554, 3,554, 3,553, 3,553
   * - 4
     - core
     - 2,842
     - sample
     - 2,053
   * - 5
     - sample
     - 4,106
     - sample
     - 2,053
   * - 6
     - link
     - 325
     - link
     - 325
   * - 7
     - register
     - 3,343
     - register
     - 3,343
   * - load length
     -
     - 4,106 cycles (205.3 us at 20 MHz)
     -
     - 3,554 cycles (177.7 us at 20 MHz)

Runs
----

The chains are stitched after the first global placement, so every layout stage from there on was run again. Each run below is ``make route views`` in ``build/layout`` on the netlist of RTL commit 9c3d24c, at six threads.

``scan_balanced`` changed only the chains. The routed layout check failed it at 62.6% utilization against its range of 61.0% to 62.5%. Its cell area was 32,600 um2 above release 1.0's. Most of it came from the clock trees: the tree builder drove 1,795 leaf clusters with ``sg13g2_buf_8``, where release 1.0 had used ``sg13g2_buf_4`` for 2,643 of its 2,879 leaves, and the tree stage's log no longer reported the balanced tree of 1.0 (CTS-0911). Repair then sized more registers and gates up::

    master              release    scan_balanced
    sg13g2_buf_4           2960             1368
    sg13g2_buf_8            886             2562
    sg13g2_sdfrbpq_2        278              493

``scan_leaf`` gives the leaf clusters ``sg13g2_buf_4`` (``-sink_clustering_buffer``). A trial of the tree stage alone first showed the builder's balanced tree again and 26,000 um2 less area after the stage. The routed utilization came back to 61.99%, and sign-off's slack check (run ``slack_leaf``) passed with setup +0.451 ns. Hold at the fast corner was +0.071 ns, below release 1.0's +0.092 ns. Sign-off listed 54 endpoints under 0.1 ns, all SRAM data and mask inputs, which the tree stage had repaired to 0.1 ns on placement estimates.

``scan_rcx`` repairs hold to 0.1 ns again in the ECO stage after routing, as the tree stage does, and reads sign-off's extraction there (run record Extraction against sign-off). The ECO stage found 172 endpoints under 0.1 ns and added 1,490 delay and buffer cells, 0.3% of cell area. A run of the same ECO on the flow's former extraction (``scan_hold``, figures from its final timing report only) had given 0.131 ns at the fast corner and 62.25%.

.. list-table:: Final layouts (flow's final timing; sign-off slack where run)
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Sign-off setup / hold (ns)
     - Cell area (um2)
     - Utilization
   * - ``release`` (1.0)
     - 0.181
     - 0.087
     - 0.320 / 0.092
     - 2,555,668
     - 61.81%
   * - ``scan_balanced``
     - 0.528
     - 0.053
     - not run
     - 2,588,225
     - 62.6% (fails)
   * - ``scan_leaf``
     - 0.384
     - 0.062
     - 0.451 / 0.071
     - 2,562,867
     - 61.99%
   * - ``scan_rcx``
     - 0.395
     - 0.127
     - 0.450 / 0.135
     - 2,574,077
     - 62.26%

The clock check passed in both modes at both corners on every run. On ``scan_rcx`` the sample clock's insertion delay is 1.685 ns at the slow corner (1.609 ns in 1.0) and the core clock's skew 0.278 ns. The scan shift check passed on ``scan_balanced`` and ``scan_rcx``, and the shift-mode slack on ``scan_rcx`` is +4.565 ns for setup and +0.135 ns for hold.

Not checked
-----------

The chains of a domain are cut from one serpentine, so chains 4 and 5 both run from the east scan pins to the sample region in the west. The scan wires were not measured apart from the rest.
