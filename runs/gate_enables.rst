Register clock gate enables and the crossings check
===================================================

Release 1.2 carries 1,047 register clock gates (``sg13g2_slgcp_1``) inferred by synthesis in the core domain. An enable that starts in another domain is a crossing into the gate's clock, so the sign-off crossings check was tried on a layout with one such enable planted. If it fails that layout, the project's own gate enable check (``make gate-enables``) only repeats it.

Bad case
--------

``make gate-enable-bad`` (``flow/gate_enable_bad.tcl``) reads the final database in the router, picks the first core gate by name whose enable net has another load as well, and connects its ``GATE`` pin to the output of ``u_sample_domain.u_oscillator.accumulator[0]``, a sample domain register that no ``[[crossing]]`` entry names. The old enable keeps its other load. The script writes ``final.def`` into ``build/gate_enable_bad`` and links the release GDS beside it. Only connections change, so the moved pin has no wire, which the crossings check does not look at.

On the release 1.2 layout (release run ``release14``) the script chose ``clockgate$_2`` (on ``cclk``), and the DEF differs from the released one in exactly two lines::

    <     - net71185 ( rebuffer71193 Y ) ( rebuffer71194 A ) ( clockgate$_2 GATE ) + USE SIGNAL
    >     - net71185 ( rebuffer71193 Y ) ( rebuffer71194 A ) + USE SIGNAL
    >     - u_sample_domain.u_oscillator.accumulator\[0\] ( ... ) ( clockgate$_2 GATE ) + USE SIGNAL

With ``GATE_ENABLE_BAD_AT=logic`` the script instead moves the first input of the first logic cell behind the enable, here pin ``A`` of the or2 ``_093482_``, which puts the foreign register into the same cone as the gate's own start points (``build/gate_enable_bad_logic``). Through that or2 the register also reaches the enables of 27 other gates and two bits of ``u_output_fifo.macro_write_enable``.

Runs
----

The crossings check reads the netlist that sign-off writes from ``files.def`` (``$layout/final.def``), not the synthesized netlist, so the edit is made in the DEF. Each run gave the check its own output folder::

    make gate-enable-bad LAYOUT_DIR=<release14 layout folder>
    make gate-enable-bad LAYOUT_DIR=<release14 layout folder> GATE_ENABLE_BAD_AT=logic GATE_ENABLE_BAD_DIR=build/gate_enable_bad_logic
    signoff run signoff/tambourin.toml --only crossings -D layout=<release14 layout folder> --out build/signoff/xing_good -j 4
    signoff run signoff/tambourin.toml --only crossings -D layout=build/gate_enable_bad --out build/signoff/xing_bad -j 4
    signoff run signoff/tambourin.toml --only crossings -D layout=build/gate_enable_bad_logic --out build/signoff/xing_bad_logic -j 4

Run ``xing_good`` passed, and its ``crossings.tsv`` equals that of release run ``release14`` line for line::

    PASS  crossings    10 of 10 items passed, 90 s

Run ``xing_bad`` failed on the planted enable alone::

    FAIL  crossings    9 of 10 items passed, 87 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_sample_domain.u_oscillator.accumulator[0] (sclk)
          to clockgate$_2.GATE (cclk). Mend the design, or list them
    func  u_sample_domain.u_oscillator.accumulator[0]  sclk  clockgate$_2.GATE  cclk  UNLISTED

Run ``xing_bad_logic`` failed on every gate and register behind the or2, ``clockgate$_2`` among them::

    FAIL  crossings    9 of 10 items passed, 90 s
        fail unlisted/func: 30 crossings with no [[crossing]] entry
            scheme = "?"; from = ["u_sample_domain.u_oscillator.accumulator[0]"]; to = ["clockgate$_*.GATE", "u_output_fifo.macro_write_enable"]

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Crossings
     - Unlisted
     - Result
   * - ``xing_good``
     - release 1.2
     - 2,676
     - 0
     - pass
   * - ``xing_bad``
     - ``GATE`` of ``clockgate$_2`` on the sample register
     - 2,677
     - 1 (``clockgate$_2.GATE``)
     - fail
   * - ``xing_bad_logic``
     - or2 input behind ``clockgate$_2`` on the sample register
     - 2,706
     - 30 (28 gate enables, 2 registers)
     - fail

Decision
--------

The crossings check takes a clock gate's ``GATE`` pin as a capture point and fails an enable from another domain, whether it reaches the pin directly or through the enable logic, and it names the gate and the source. The own check was therefore removed with its make targets, its CI step and its README row. ``make gate-enable-bad`` stays as the generator of this record's layouts and is not run in CI.

Not checked
-----------

Only the functional mode was searched, since sign-off takes the shift mode as shifting scan chains alone. An enable whose source a ``[[crossing]]`` entry lists is judged by that entry's scheme instead of as unlisted, as for any other crossing. An enable from an input port was not tried.
