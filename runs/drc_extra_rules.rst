DRC with the kit's extra rules
==============================

The sign-off command leaves the kit's extra rules out of a release of over 10,000 cells, so they were run on their own on the GDS of the release run: ``--only drc`` with ``[decks] extra_rules = true`` in a copy of the configuration, ``-j 8``, started at 10:53 with no other job on the machine (apart from a two-minute early constraint check at the start). The command splits the extra rules into six groups, each on one core.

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
     - 181 front-end rules (well, active, gate, thick oxide), flat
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

The run was stopped at 11:53 to leave time for the release records, so three of the six extra groups are not counted. The deck writes no progress while a group runs (its log goes to ``/dev/null`` until the group ends), so how far groups 0, 3 and 4 got is not known. An earlier run of the same deck as one flat group on one core, on the GDS of the layout before the sample region, ran 2 hours 14 minutes without finishing and was stopped too. In the whole run ``first`` five of the six groups had finished with no marker. Group 0 has never finished on this die, because it runs its 181 rules flat on one core over 5.9 mm2 of cells and fill.
