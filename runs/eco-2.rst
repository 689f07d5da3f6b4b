eco-2: the revision field at the top of eco1 and eco2
=====================================================

``ID`` [7:0] read 2 in all three revisions of release 1.0, so firmware could
not tell ``eco1`` or ``eco2`` from the base. This run added the field's
change to both late revisions as an ECO on the routed top, in the working
tree of 9cc1aa8 to 38b2ba8.

Checks first
------------

The model and bench patches of ``eco1`` and ``eco2`` were changed to expect
``0x52582003`` and ``0x52582004`` before the RTL was patched. With those
benches on release 1.0's late RTL, ``signoff run --only design,bench``
failed in both revisions on the register read::

   FAIL  bench        13 of 16 items passed
         fail run/test=regmap: BENCH FAIL at 162.642 ns: ID at 0000 reads 52582002, expected 52582003 under mask ffffffff
   FAIL  bench        13 of 16 items passed
         fail run/test=regmap: BENCH FAIL at 162.642 ns: ID at 0000 reads 52582002, expected 52582004 under mask ffffffff

The ``reset`` and ``mix`` runs failed on the same read. On the patched RTL
both benches passed, 16 of 16 items, with the workload at 3,764 bytes a
kcycle and the latency at 7 cycles. The base bench, which expects revision
2, is unchanged and passes. Each revision's model check passed, and failed
on a copy of its model set back to revision 2.

First attempt
-------------

The tile's cone-copy patch, run on the top with the tie cells treated as
free inputs, found the eight changed read data registers but added 78 cells
and removed 49, against the limit of 40. Synthesis had folded the field into
the read multiplexer differently from the base, so every gate from a tie
cell to its register was new. That patch was not used.

Field patch
-----------

``scripts/eco_field.py`` keeps the start's next state and adds one gate a
bit. The random values never met the select of an ``ID`` read (19 register
outputs at fixed values), so the solver finds that cube, and lanes that meet
it or miss it by one input drive the search for its nets. The first
attempt's proof of the patched inputs failed for all eight bits because the
proof took the new tie cells as constants. With them free inputs it passed::

   eco-field: 8 register inputs change
   eco-field: select of 8 bits from 4 layout nets: _08740_ _08746_ _08735_ _08731_
   eco-field: 8 patched register inputs proved equal to the new netlist
   eco-field: 26 cells added, 0 removed, 8 pins rewired
   eco-report: PASS, 26 added (limit 40), 0 moved (limit 0), no macro moved

The script fails on a layout whose gate of bit 0 was changed from ``AO21x1``
to ``OA21x2`` in a scratch copy (``1 patched register inputs differ from the
new netlist``).

Spare cells in the netlist
--------------------------

In the first ``eco2`` layout the spares had no net. The layout was
metal-only (0 added, 0 removed, 0 moved in ``make eco-top-report``, and
``base_layers`` unchanged), but the sign-off tool counts a cell with no
connection as no cell, so its goals read::

   fail cells_added: 3 (at most 0)
   fail cells_removed: 3 (at most 0)

Each spare now drives a net of its own with no load. ``eco2`` then moves
three gate inputs to the spares' nets and leaves the old tie cells on
theirs, and the sign-off goals read 0 added, 0 removed, 0 resized and 0
moved::

   eco-field: 3 register inputs change
   eco-field: 3 patched register inputs proved equal to the new netlist
   eco-field: 0 cells added, 0 removed, 3 pins rewired
   eco-report: PASS, 0 added (limit 0), 0 moved (limit 0), no macro moved

Names of the new cells
----------------------

The first release attempt of release 1.1 (below in ``release-2``) failed
``parasitics`` on both late tops::

   fail SS: 8 of 26486 loaded nets have no or partial parasitics (unrouted or open?): eco1_net13, eco1_net17, eco1_net21, eco1_net25, eco1_net29 and 3 more

The eight nets are those from the tie cells to their gates, and they were
routed and extracted. The timer warned ``net u_cfg.u_revision.g_bit\[1\].u_high
not found`` while reading the parasitics: the patch had created the tie cells
with bare brackets in their names, where the layout spells the names that
came from the netlist with escaped ones, so the extracted file named cells
that the timer did not know. The patch now escapes the brackets of every new
name, and ``signoff run --only parasitics`` passed on both rebuilt tops. The
layouts changed only in those names.

Results
-------

``signoff run --only frozen,equiv,rtl,structure,slack,goals`` passed every
check that it ran on the first ``eco1`` top and on the final ``eco2`` top,
with only the locked goals left unmeasured by the partial runs. The final
``eco1`` top, with the spares' nets, was judged in full only by the release
run. ``make eco-top-equiv`` proved both tops equal to their
patched RTL and refused each start netlist. The top's setup and hold at SS
and FF did not move. The whole sign-off of both tops is in run
``release-2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco1`` top
     - ``eco2`` top
   * - Cells added, removed, resized, moved
     - 26, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 38
     - 8
   * - Setup at SS, hold at FF (sign-off, ``func``)
     - +7.3, +3.9 ps
     - +7.3, +3.9 ps
   * - Equivalence with the patched top RTL
     - proved
     - proved
