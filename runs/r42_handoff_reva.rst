Hand-off views of Rev A from runs r38 and r40 (r42)
===================================================

Run r42 ran ``make handoff HANDOFF_REV=a`` on the final databases of run
r38 (slice) and run r40 (top), at commit e4c1b5a with the fix of commit
d4e3e3c, ``NUM_CORES=4 SLICE_CORES_droute=6 TOP_THREADS=4``.

The first attempt built 18 of 22 views. The top's three Liberty views and
its LEF stopped at the check that every instance has a timing view::

   Error: top_model.tcl, 7 no timing view for 25 masters: AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL ...

The top's ECO stage now swaps cells to SLVT, and the hand-off read only the
platform's default views for the top. The top's session now reads the SLVT
and SRAM-threshold views as the slice's does. The second attempt built the
rest and every load check passed (1,182 s, 1.55 GB)::

   ok   layout: the top's esch_slice has the 277 pins of esch_slice.lef
   ok   esch: esch.func.sdc names only objects of the netlist, worst setup 5.0 ps and hold 34.4 ps at slow
   ok   esch: esch.func.sdc names only objects of the netlist, worst setup 174.6 ps and hold 1.2 ps at fast
   ok   esch_slow.lib: clock tree paths run from min to max
   handoff check model fast: pass

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``esch.gds``, ``esch_slice.gds``
     - 148,948,304 and 100,386,616
   * - ``esch.lef``, ``esch_slice.lef``
     - 386,212 and 134,013 (the slice's supply straps in 5.4 um pieces)
   * - ``esch_slow.lib``, ``esch_typical.lib``, ``esch_fast.lib``
     - 1,598,032, 1,587,287 and 1,584,915
   * - ``esch.v``, ``esch_slice.v``
     - 9,131,090 and 11,032,312
   * - SPEF, one per level, linked for every corner
     - 35,833,764 (top) and 130,693,321 (slice)

The fast block view's clock insertion now runs from 211.4 to 248.8 ps, where
run r35's ran from 329.5 to 252.8 ps. ``make integration-tables
INTEGRATION_RUN=r42`` then regenerated the tables of the integration notes.
Rev B's views were not built, since Rev B's top has no final database.
