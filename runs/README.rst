Runs
====

Each run that decided something has a record beside this table. Setup
slack is at SS in ``func`` with 5% derates and the clock uncertainty, and
hold at the corner named in the record. Areas are standard-cell area
without the macros (11,236 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - be6bf84
     - Detailed placement
     - -2.6
     - -2.6
     - +21.9 (SS, ideal clocks)
     - 0.099 (placement)
     - not routed
     - 7,004
     - ``run01_placement.rst``
   * - 02
     - 0e46735
     - Routed, ECO, sign-off
     - +40.3
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 7,434
     - ``run02_first_signoff.rst``
   * - 03
     - 45177d9
     - Routed, ECO, sign-off
     - +21.4
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 7,469
     - ``run03_signoff.rst``
   * - 04
     - 07b6028
     - Routed, ECO, sign-off (clean build)
     - +21.4
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 7,469
     - ``run04_signoff.rst``
   * - 05
     - 16b42bb
     - Routed, ECO, sign-off (clean build)
     - +18.9
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 7,278
     - ``run05_signoff.rst``
   * - 06
     - 43113e0
     - Routed, ECO, release sign-off (clean build)
     - +26.3
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 7,258
     - ``run06_release.rst``
   * - 07
     - cd8877e, c99f709
     - Routed, ECO, release sign-off of both grades (clean build)
     - +15.5 (8533), +78.0 (8000)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 7,284
     - ``run07_grade_8533.rst``
   * - 08
     - 3cbba3c, b022a89, f8fcf32
     - Routed, ECO, release sign-off of both grades with spare cells (clean build)
     - +14.9 (8533), +77.4 (8000)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 7,290
     - ``run08_release_1_2.rst``
   * - 09
     - ca7c88d, d1b374a
     - Metal revision 1 on the base: pin edits and held-net routing, release sign-off of all four levels from a clean checkout
     - +13.2 (8533), +75.7 (8000)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 7,290
     - ``run09_release_1_3.rst``
   * - 10
     - ac68357, b871c10, 1e2012b
     - Base revision 2: routed, ECO, release sign-off of both grades from a clean checkout, views and read-back
     - +13.6 (8533), +76.1 (8000)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 7,381
     - ``run10_base_revision_2.rst``
   * - 11
     - 5e9ccc9, e1fc4de, e558260
     - Base revision 3: routed, ECO, release sign-off of both grades from a clean checkout, views and read-back
     - +14.2 (8533), +76.7 (8000)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 7,294
     - ``run11_base_revision_3.rst``
