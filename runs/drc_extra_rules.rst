DRC with the kit's extra rules
==============================

The sign-off command leaves the kit's extra rules out of a release of over 10,000 cells, so they were run on their own: ``--only drc`` with ``[decks] extra_rules = true`` in a copy of the configuration and ``-j 8``. The command checks the main deck in tiles and splits the extra rules into six groups, each flat on one core. ``make drc-extra`` writes that copy into the build folder and runs it on the built layout; the copy used for run ``drc_extra2`` differed from the one it writes now only in the two fault entries added since, which DRC does not read.

Run ``drc_extra21``: release 1.8, stopped, no marker in the groups that finished
--------------------------------------------------------------------------------

``make drc-extra SIGNOFF_JOBS=3`` ran on the layout of release run ``release23`` in its clean clone, whose DEF equals the one of layout run ``l21`` byte for byte, beside two CI trials. It started at 00:55 and was stopped at 04:15, after 3 h 20 min, with group 0 still running for 3 h 12 min, to leave time for the release records; the command therefore gave no verdict. Each group that finished wrote its report with no item:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Report written
   * - main rules, back end, front end and wells
     - 0 markers
     - 02:42 to 03:11
   * - extra groups 1 to 5
     - 0 markers
     - 01:15 to 02:37
   * - extra group 0, front-end rules
     - not finished
     - stopped

Group 0 ran for 11,159 s in ``drc_extra20`` and had run for about 11,500 s here when it was stopped, so it needs a run of its own with nothing beside it.

Run ``drc_extra20``: release 1.7, passed
----------------------------------------

The same command, ``signoff run build/signoff/extra_rules.toml --only drc -j 3`` with the configuration written as ``make drc-extra`` writes it, ran on the layout of layout run ``l20``, whose DEF equals the one of release run ``release22`` byte for byte, beside the release runs ``release21`` and ``release22`` and two CI trials. It ran 862 rules, the main deck and all six extra groups, and said PASS::

    PASS  drc          3 of 3 items passed, 11647 s
    SIGNOFF PARTIAL tambourin (not signed off): 1 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Time
   * - main rules, back end
     - 0 markers
     - 1,682 s
   * - main rules, front end
     - 0 markers
     - 926 s
   * - main rules, wells
     - 0 markers
     - 527 s
   * - extra group 0, front-end rules
     - 0 markers
     - 11,159 s, one thread, 6.7 GB at its end
   * - extra groups 1 to 5
     - 0 markers
     - 907 to 4,551 s

Group 0 alone set the run's length, as in ``drc_extra19b``. The times are those of the report files and grew with the load of the other runs.

Run ``drc_extra19b``: release 1.6, stopped, no marker in the groups that finished
---------------------------------------------------------------------------------

The command that ``make drc-extra`` runs, ``signoff run build/signoff/extra_rules.toml --only drc -j 8``, with the configuration written as make writes it, ran on the layout of layout run ``l19`` in its own build folder and output folder. That DEF equals the one of release run ``release20`` byte for byte, and of the 17,459,098 records of the two GDS files only the library header and 394 structure headers differ, in their date fields, so this is the geometry of release 1.6. The run started at 08:27 and was stopped at 09:46, before group 0 had finished, to leave time for the release records; the command therefore gave no verdict. It ran beside nothing else after 08:30. Each group that finished wrote its report with no item:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Time
     - Peak memory
   * - main rules, back end
     - 0 markers
     - 634 s
     - 3.8 GB
   * - main rules, front end
     - 0 markers
     - 941 s
     - 4.9 GB
   * - main rules, wells
     - 0 markers
     - 502 s
     - 2.2 GB
   * - extra group 0
     - not finished, stopped after 75 minutes
     -
     -
   * - extra group 1
     - 0 markers
     - 572 s
     - 1.7 GB
   * - extra group 2
     - 0 markers
     - 1,613 s
     - 2.6 GB
   * - extra group 3
     - 0 markers
     - 2,040 s
     - 3.3 GB
   * - extra group 4
     - 0 markers
     - 3,663 s
     - 4.5 GB
   * - extra group 5
     - 0 markers
     - 1,035 s
     - 4.4 GB

Group 0, the 194 front-end rules run flat on one core, took 11,534 s on release 1.3 and decides the length of a whole run, about 3 hours 15 minutes from the start. The latch-up groups and the metal, via and fill rules found nothing on the new geometry, nor did the main rules, which release run ``release20`` had also passed. The front-end rules of group 0 have not been run on release 1.6.

An earlier run on the same layout, ``drc_extra19`` with ``-j 2``, started at 05:20. With two jobs the command ran the whole extra deck as one flat process on one core, not in six groups, and that process had not finished after 2 hours 56 minutes, when it was stopped. It gave no result.

Run ``drc_extra16``: release 1.3, finished, no marker
-----------------------------------------------------

``make drc-extra SIGNOFF_JOBS=3`` ran on the layout in ``build/layout`` (layout run ``l16``, the base of release 1.3 with its spare cells and straps), with its own output folder. Its DEF equals that of the release run ``release15`` byte for byte, and of the 17,316,189 records of the two GDS files only the library header and the 393 structure headers differ, in their date fields, so this is the geometry of release 1.3. The run started at 08:27 and ended at 11:42, 11,960 s in all, beside the release run, the whole run ``s16`` and the ECO trial sign-offs::

    PASS  drc          3 of 3 items passed, 11960 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Time
     - Peak memory
   * - main rules, back end
     - 0 markers
     - 1,021 s
     - 3.9 GB
   * - main rules, front end
     - 0 markers
     - 890 s
     - 5.0 GB
   * - main rules, wells
     - 0 markers
     - 471 s
     - 2.2 GB
   * - extra group 0
     - 0 markers
     - 11,534 s
     - 6.2 GB
   * - extra group 1
     - 0 markers
     - 943 s
     - 1.6 GB
   * - extra group 2
     - 0 markers
     - 1,900 s
     - 2.3 GB
   * - extra group 3
     - 0 markers
     - 1,783 s
     - 3.1 GB
   * - extra group 4
     - 0 markers
     - 3,899 s
     - 4.2 GB
   * - extra group 5
     - 0 markers
     - 1,044 s
     - 4.5 GB

No marker was found, so nothing needed a fix. The spare cells and the tie cells of the straps are kit cells in rows, as the rest of the logic, and brought no new rule into play. Density was not checked by this run, as in the earlier ones.

Run ``drc_extra11``: release 1.1, finished, no marker
-----------------------------------------------------

``make drc-extra SIGNOFF_JOBS=4`` ran on the layout in ``build/layout`` (layout run ``scan_rcx``). Its DEF equals that of the release run ``release12`` byte for byte, and of the 18,276,869 records of the two GDS files only the library header and the 393 structure headers differ, in their date fields, so this is the geometry of release 1.1. The run started at 22:54 and ended at 01:42, 10,473 s in all, beside the release runs ``release11`` and ``release12``, a CI trial and run ``record11``. Its processes were given the highest OOM score, so that a shortage would have ended this run and not a release run; none occurred::

    PASS  drc          3 of 3 items passed, 10473 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Time
     - Peak memory
   * - main rules, back end
     - 0 markers
     - 799 s
     - 3.8 GB
   * - main rules, front end
     - 0 markers
     - 806 s
     - 4.6 GB
   * - main rules, wells
     - 0 markers
     - 403 s
     - 2.3 GB
   * - extra group 0
     - 0 markers
     - 10,017 s
     - 6.5 GB
   * - extra group 1
     - 0 markers
     - 729 s
     - 1.8 GB
   * - extra group 2
     - 0 markers
     - 1,777 s
     - 2.7 GB
   * - extra group 3
     - 0 markers
     - 1,732 s
     - 3.3 GB
   * - extra group 4
     - 0 markers
     - 3,592 s
     - 4.0 GB
   * - extra group 5
     - 0 markers
     - 950 s
     - 4.7 GB

The groups hold the rules listed under run ``drc_extra2`` below, which judged the geometry of release 1.0.

Run ``drc_extra2``: finished, no marker
---------------------------------------

The run took the GDS of the release run ``release``. The GDS of run ``release2`` has the same records apart from the date fields of the library and structure headers (393 structure headers and the library header differ, every other of the 18,050,127 records is equal, compared record by record), and its DEF is the same byte for byte, so this is the final GDS's geometry. The run started at 15:16 and ended at 18:12, 10,552 s in all, with::

    PASS  drc          3 of 3 items passed, 10552 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

It did not have the machine to itself: the mutant and fault checks, the release run ``release2``, a CI trial and part of the whole run ``whole_record`` ran beside it. Memory was never short (group 0 peaked at 6.8 GB, and the machine had at least 26 GB free when checked), and each extra group needs only its one core, so the others slowed the run but did not change what it checked.

.. list-table::
   :header-rows: 1

   * - Group
     - Rules
     - Result
     - Time
     - Peak memory
   * - main rules, back end
     - the kit's main deck, tiled
     - 0 markers
     - 734 s
     - 3.8 GB
   * - main rules, front end
     - the kit's main deck, tiled
     - 0 markers
     - 694 s
     - 4.6 GB
   * - main rules, wells
     - the kit's main deck, tiled
     - 0 markers
     - 417 s
     - 2.3 GB
   * - extra group 0
     - 194 rules, flat: seal ring (40), implants, contacts, wells and buried layers, gate, thick oxide, resistors, MIM, bipolar and diode devices, pads, fill of active and poly
     - 0 markers, every rule 0 errors
     - 10,133 s
     - 6.8 GB
   * - extra group 1
     - latch-up LU.a
     - 0 markers
     - 740 s
     - 1.8 GB
   * - extra group 2
     - latch-up LU.d
     - 0 markers
     - 1,691 s
     - 2.5 GB
   * - extra group 3
     - latch-up LU.d1
     - 0 markers
     - 1,646 s
     - 3.4 GB
   * - extra group 4
     - latch-up LU.c and LU.c1
     - 0 markers
     - 3,381 s
     - 4.5 GB
   * - extra group 5
     - 93 metal, via and fill rules of Metal1 to TopMetal2
     - 0 markers
     - 906 s
     - 4.7 GB

Times and memory are those that each group's log gives at its end, and the rule counts are the rules each log reports. Group 0 decides the run's length: its 194 rules run flat on one core over 5.9 mm2 of cells and fill. The SRAM macros are black boxes to the command, and density is not part of its DRC.

Run ``drc_extra``: stopped
--------------------------

An earlier run on the same GDS: ``--only drc`` with ``[decks] extra_rules = true`` in a copy of the configuration, ``-j 8``, started at 10:53 with no other job on the machine (apart from a two-minute early constraint check at the start). The command splits the extra rules into six groups, each on one core.

.. list-table::
   :header-rows: 1

   * - Group
     - Rules
     - Result
     - Time
   * - main rules (back end, front end, wells)
     - the kit's main deck, tiled
     - finished, no marker
     - 46 minutes in all
   * - extra group 1
     - latch-up
     - finished, 0 markers
     - 718 s
   * - extra group 2
     - latch-up
     - finished, 0 markers
     - 1,662 s
   * - extra group 5
     - metal, via and fill rules of Metal1 to TopMetal2
     - finished, 0 markers
     - 931 s
   * - extra group 0
     - the front-end rules, flat
     - not finished, stopped after 53 minutes
     - 
   * - extra group 4
     - latch-up
     - not finished, stopped after 53 minutes
     - 
   * - extra group 3
     - latch-up
     - not finished, started at 11:40 and stopped after 13 minutes
     - 

The run was stopped at 11:53 to leave time for the release records, so three of the six extra groups are not counted. The deck writes no progress while a group runs (its log goes to ``/dev/null`` until the group ends), so how far groups 0, 3 and 4 got is not known. An earlier run of the same deck as one flat group on one core, on the GDS of the layout before the sample region, ran 2 hours 14 minutes without finishing and was stopped too. In the whole run ``first`` five of the six groups had finished with no marker. Group 0 had not finished on this die before run ``drc_extra2``, which gave it 2 hours 49 minutes.
