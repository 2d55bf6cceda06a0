Kit update
==========

The late update of the sky130hd kit bans 17 standard cells and raises the wire
capacitance of met1 to met4. It is applied by ``patch_kit.py`` to a copy of the
installed kit under ``build/eco/kit``. The installed kit in ``$PDK_ROOT`` and
``$FLOW_HOME`` is never written, and the copy is never committed.

Banned cells
------------

The three delay families are banned whole, together with the drive-1 cells of
three complex gates. Drive 1 is the ``_1`` suffix. These cells have the
library's unit transistor widths (1.0 um p, 0.65 um n), while ``a2111oi_0`` is
narrower and ``o2111ai_2`` has twice the width, so both stay allowed.

=================  ==========================================================
Group              Cells (``sky130_fd_sc_hd__`` omitted)
=================  ==========================================================
``dlygate4sd``     ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``
``dlymetal6s``     ``dlymetal6s2s_1``, ``dlymetal6s4s_1``, ``dlymetal6s6s_1``
``clkdlybuf4s``    ``clkdlybuf4s15_1``, ``clkdlybuf4s18_1``, ``clkdlybuf4s25_1``,
                   ``clkdlybuf4s50_1`` and the four ``_2`` cells
drive 1            ``a2111oi_1``, ``o2111ai_1``, ``a41oi_1``
=================  ==========================================================

Each banned cell group gets ``dont_use : true ;`` in the patched Liberty files.
The cells are also listed in ``dont_use.txt`` and added to ``DONT_USE_CELLS`` at
the end of the copy's ``config.mk``.

Wire capacitance
----------------

Capacitance per unit length rises by 15% on met1 and met2 and by 10% on met3
and met4. The layer RC of ``setRC.tcl`` becomes:

=======  ======  ==================  ==================
Layer    Factor  Installed (pF/um)   Patched (pF/um)
=======  ======  ==================  ==================
met1     1.15    1.72375E-04         1.9823125E-04
met2     1.15    1.36233E-04         1.5666795E-04
met3     1.10    2.14962E-04         2.364582E-04
met4     1.10    1.48128E-04         1.629408E-04
=======  ======  ==================  ==================

The extraction rules number their layers by routing level, so li1 is Metal 1
and met1 to met4 are Metal 2 to Metal 5. The script takes this order from the
technology LEF and stops if a table's width differs from the layer's. Every
capacitance table of these layers (OVER, UNDER, OVERUNDER and DIAGUNDER)
has its coupling and fringe columns scaled. Spacings and resistances stay as
they are, and the RESOVER tables are copied unchanged because they hold
resistance only. Each new value is the exact decimal product, written out in
full.

The technology LEF is not changed. Its CAPACITANCE CPERSQDIST and
EDGECAPACITANCE values are overwritten when the flow sources ``setRC.tcl``,
because ``set_layer_rc`` sets each routing layer's capacitance in the database.
OpenRCX reads capacitance only from its rules, and sign-off reads only
resistance from the LEF.

Layout of the copy
------------------

Only changed files are copied. The platform's other entries are links into the
installed platform, and the rest of the PDK is read where it is installed.

===================================================  ===============================================
Path under ``build/eco/kit``                         Contents
===================================================  ===============================================
``platform/sky130hd/``                               the platform, for ``PLATFORM_DIR``
``platform/sky130hd/config.mk``                      installed text, with the banned cells appended
``platform/sky130hd/dont_use.txt``                   banned cells, one a line
``platform/sky130hd/setRC.tcl``                      scaled layer RC
``platform/sky130hd/rcx_patterns.rules``             scaled ``RCX_RULES`` of the flow
``platform/sky130hd/lib/``                           marked ``sky130_fd_sc_hd__tt_025C_1v80.lib``
``pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/``        marked Liberty for ``ss_100C_1v60``,
                                                     ``tt_025C_1v80`` and ``ff_n40C_1v95``
``pdk/sky130A/libs.tech/openlane/``                  scaled ``rules.openrcx.sky130A.*.calibre``
                                                     (min, nom and max)
``summary.txt``                                      banned cells, and values before and after
===================================================  ===============================================

The installed platform's ``rcx_patterns.rules`` is a link to the sky130hs file,
and the copy is a real file made from it. The calibre rules are the ones that
sign-off extracts with on sky130.

Running
-------

``make eco-kit`` removes any earlier copy and writes a new one in about two
seconds. ``make eco-kit-check`` checks the copy against the installed kit in
about ten seconds. Both read ``$PDK_ROOT`` and ``$FLOW_HOME``, which default to
``/opt/pdk`` and ``/opt/orfs/flow``. The check prints one line for each item,
``pass`` or ``FAIL``, and exits with 1 on any failure. The check also takes
``--kit DIR`` to judge another copy.

To use the copy, the flow needs
``PLATFORM_DIR=$(CURDIR)/build/eco/kit/platform/sky130hd`` and the corner
Liberty files (``SLOW_LIB_FILES``, ``FAST_LIB_FILES``) from
``build/eco/kit/pdk``. Sign-off is pointed at the copy by adding ``lib`` and
``rcx`` to each corner in the project's own configuration, for example:

.. code-block:: toml

   [[corner]]
   name = "ss_100C_1v60"
   lib = ["build/eco/kit/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
   rcx = "build/eco/kit/pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"

The rules keep their installed names, because sign-off matches ``.min.``,
``.nom.`` and ``.max.`` in the name against the corner's RC. The copy must be
built before sign-off runs.

What the check covers
---------------------

For each of the four Liberty files, the check reads every line by a line
grammar, and any line it can't place is a failure. It then checks that:

* the cells are those of the installed file
* every banned cell, found by group and name in the installed file, carries
  ``dont_use : true`` at cell level
* no other cell is marked
* every other line equals the installed one.

``dont_use.txt`` and the appended part of ``config.mk`` must list exactly the
banned cells, after the installed ``config.mk`` text unchanged. Each command of
``setRC.tcl`` must match the installed one, except that the capacitance of
met1 to met4 must equal the stated factor times the installed value, compared
as decimals with no rounding. For each of the four rule files, every line is
parsed, and each table must hold the number of rows that it declares. Every
nonzero coupling and fringe value of met1 to met4 must be exactly the factor
times the installed value, and all other values and lines must be as installed.
The copy's technology LEF must equal the installed one, and a patched file that
is the installed file itself fails.

The check does not show that the flow or sign-off reads the copy, since that
depends on the variables above. It does not cover the files that are left as
installed:

* the other Liberty corners, the ccsnoise files and the hdll library
* the ``*.magic`` and ``*.spef_extractor`` rule sets
* the Liberty wire-load models, which give capacitance per length but no layer

The cell LEF and GDS still hold the banned cells, so the ban acts only where a
tool honours dont_use. OpenRCX books the coupling between two layers to the
wire whose table it reads, so a met2 wire over met3 is raised by the met2
factor.

Repair
------

``make eco`` repairs a copy of the frozen layout under the patched kit and
writes ``build/eco/final/praxidike_smg_eco.{def,gds,v}``. The frozen design
itself is not rebuilt or changed. The stage runs ``eco/eco.tcl`` on the routed
database before metal fill (``5_route.odb``):

#. The frozen layout is extracted with the patched rules at both corners and
   timed in func and shift (``build/eco/before``).
#. The patched Liberty of the slow and fast corners is read with the banned
   cells as dont_use, and any banned cell is swapped for an allowed one.
#. Slew is repaired with a 10% margin and capacitance with 15%, since rerouted
   nets come out longer, and without the weakest buffer (``buf_1``), then setup
   with 0.05 ns and hold with 0.02 ns in hand, on incremental global routes.
   Frozen cells are neither moved nor removed, and no logic is rebuilt.
#. Unchanged cells are locked while the new and resized ones are legalized.
#. The wires of every net whose pins changed or moved are destroyed and
   routed again, with diodes where a new route breaks an antenna rule.
#. The routed result is extracted at the slow corner. Where a net still breaks
   a slew or capacitance limit, the design repair runs again on the extracted
   parasitics, and what it changed is legalized and routed once more.
#. Fillers, metal fill and the supply connections are added as in the frozen
   flow.
#. The result is timed again (``build/eco/reports``) and streamed to GDS
   with the frozen flow's layer map.

``build/eco/reports/changes.txt`` lists each changed cell against the frozen
layout, and marks with ``moved`` each resized cell that legalization moved.
``banned_cells.txt`` counts the banned cells of the new netlist, which must be
none. Sign-off reads the result through ``signoff/praxidike_smg_eco.toml``, whose
``[frozen]`` table lists the moved resized cells as exceptions. ``make eco-except``
writes that list from ``changes.txt`` after a new repair.

Own checks of the repair
------------------------

``make eco-own-checks`` runs the project's own checks on the repaired layout as it
stands, without building it again. Every check runs even when another fails, and
any failure fails the target. ``make signoff`` runs it after ``make eco``. The
reports go to ``build/checks/eco``, apart from the frozen layout's in
``build/checks``. The checks and scripts are described in the project's Layout
checks manual.

==========================  ============================================  ==========================================
Check                       Inputs                                        Pass when
==========================  ============================================  ==========================================
``scan-shift``              ECO netlist, frozen stitch report             all eight chains trace and shift
``xcheck-netlist``          ECO netlist                                   no unknown output after reset
``utilization``             ECO DEF, installed LEF files                  within 3 points of 48%
``banned-cells``            ECO netlist, patched slow Liberty             no banned cell
``open-outputs``            ECO netlist, patched slow Liberty             no cell that drives nothing
``eco-floorplan-check``     ECO DEF, synthesized netlist, flow settings   every floorplan and scan target
``eco-clock-report``        ``eco.odb``, patched Liberty, rules and RC    every clock pin has an arrival
``eco-targets``             frozen and ECO DEF, ``changes.txt``,          no banned instance, changed cells
                            patched slow Liberty                          under 5%, no macro or pin moved
``eco-except-check``        ``changes.txt``, the ECO configuration        the ``[frozen]`` exceptions are exactly
                                                                          the moved resized cells
==========================  ============================================  ==========================================

The stitch report is the frozen one, since the repair does not stitch again. The
RTL half of the X check is left out, because the ECO does not change the RTL.

``eco-targets`` counts added, resized, removed and moved standard cells from the
two DEFs and requires ``changes.txt`` to list the same cells, so that a stale
report fails. On the current repair it finds 134 added and 67 resized cells,
0.51% of 39,710 frozen cells, with no banned instance and the nine macros and 114
pins where they were.

Sign-off's ``frozen`` check gives the changed cells as figures, and the goal
``eco_changed_cells_pct`` in ``signoff/praxidike_smg_eco.toml`` holds them under 5%
of the frozen cells, taken as ``placed_cells`` less the added cells plus the removed
ones. Sign-off counts a resized cell that legalization moved under both
``cells_resized`` and ``cells_moved``, so the goal reads 0.55% where
``changes.txt`` gives 0.51%. Sign-off gives no figure for banned cells or for moved
macros and pins, so those targets stand in ``eco-targets`` alone.

The routed netlists still hold the router's ``antload`` buffers, whose outputs are
open, so ``open-outputs`` fails on both layouts until the flow stops adding them.
The ECO adds ``antload1`` and ``antload2`` to the frozen ``antload8``,
``antload19`` and ``antload54``.
