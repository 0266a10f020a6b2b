Hand-off views under the hand-off cell name
===========================================

The hand-off views in ``build/LEVEL/handoff/`` carry the cell name ``HANDOFF_CELL`` (``zbs_top`` at
the level zbs, ``zbs_compact`` at zbs_compact), so that both levels can sit in one library; the layout
itself (``final.def``, ``final.gds``) stays ``zbs_top``, the RTL's top. The tools write the RTL top's
name into their own files (``build/LEVEL/views/``, ``final*.spef``, ``final.gds``);
``scripts/handoff_names.py`` copies each into the hand-off folder with the name changed where it
stands (netlist module, LEF MACRO, FOREIGN and END, SPEF ``*DESIGN``, SDC ``current_design``, GDS top
cell with klayout), and adds a first line naming the cell to the pin-order file (``# cell CELL``) and
the loop report (``cell CELL``). The timing models take ``write_timing_model -cell_name``. Where
``HANDOFF_CELL`` is the RTL top, every copy is byte for byte. ``make check-handoff``
(``scripts/check_handoff.py``) checks a build's views; its docstring says what each item compares.

Commits: 7962d05 (flow), 9e9189c (check and probe), 71a0b52 (probe count and message). The finish runs
below were made with the flow files of 7962d05 (the zbs run just before that commit, with the same
content: a later ``make finish`` at 71a0b52 found its stamp equal and ran nothing), the checks and
probes with the scripts of 71a0b52, all at ``THREADS=8``.

Level zbs, build ``build/zbs``
------------------------------

``build/zbs`` held a copy of release 1.2's build. Commands, in the checkout::

   make finish THREADS=8
   for f in REL12/handoff/*; do b=$(basename $f)
       cmp -s $f build/zbs/handoff/$b && echo "equal     $b" || echo "different $b"; done
   make check-handoff THREADS=8

The copied stamps predate the level settings files (the stamps name ``flow/levels/zbs.tcl`` now), so
the earlier stages were redone too: ``make THREADS=8 build/zbs/synth.sum build/zbs/floorplan.sum
build/zbs/place.sum build/zbs/cts.sum build/zbs/route.sum``, run first to see which stamps changed,
redid the floorplan, placement and clock-tree stages (about one minute), and ``make finish`` then redid
routing, finish and the loop report in 93 s, exit 0. ``floorplan.def``, ``place.def``, ``cts.odb``, ``route.odb``,
``final.def``, ``final.odb``, ``final.spef`` and ``final.gds`` came out equal by ``cmp`` to those of
the build of release 1.2's run (``REL12`` above: ``build/zbs`` of a clean clone of a9702fd,
``make signoff THREADS=8``; ``final.gds`` SHA-256 c8f48905586d..., ``final.def``
52ad8400b533...). A second ``make finish`` ran nothing (the finish stamp matched). The hand-off views
against release 1.2's, by ``cmp``::

   equal     zbs.gds
   equal     zbs.lef
   equal     zbs.pins
   equal     zbs.v
   equal     zbs_acc_loop.txt
   equal     zbs_fast.lib
   equal     zbs_fast.spef
   equal     zbs_func.sdc
   equal     zbs_shift.sdc
   equal     zbs_slow.lib
   equal     zbs_slow.spef
   equal     zbs_sustained.txt
   equal     zbs_typ.lib
   equal     zbs_typ.spef

``zbs_sustained.txt`` was not rewritten by these runs (``make finish`` does not write it): it is the
file copied with release 1.2's build, and names the commit 62c5eab, as release 1.2's file does. Every other view was
rewritten by the run above (dates 17:41 on the build) and is byte-identical to release 1.2's.

``make check-handoff`` printed (exit 0, 7 s)::

   check-handoff: views in build/zbs/handoff, design zbs, RTL top zbs_top, hand-off cell zbs_top
   PASS zbs.v: module name zbs_top; equal to build/zbs/views/zbs.v with the name mapped (178784 lines)
   PASS zbs.lef: MACRO, FOREIGN, END name zbs_top; equal to build/zbs/views/zbs.lef with the name mapped (3372 lines)
   PASS zbs_slow.lib: library zbs_slow, one cell zbs_top with 249 pins, groups closed
   PASS zbs_typ.lib: library zbs_typ, one cell zbs_top with 249 pins, groups closed
   PASS zbs_fast.lib: library zbs_fast, one cell zbs_top with 249 pins, groups closed
   PASS zbs_typ.spef: *DESIGN name zbs_top; equal to build/zbs/final.spef with the name mapped (2014865 lines)
   PASS zbs_slow.spef: *DESIGN name zbs_top; equal to build/zbs/final_slow.spef with the name mapped (2014865 lines)
   PASS zbs_fast.spef: *DESIGN name zbs_top; equal to build/zbs/final_fast.spef with the name mapped (2014865 lines)
   PASS zbs_func.sdc: current_design name zbs_top; equal to build/zbs/views/zbs_func.sdc with the name mapped (1470 lines)
   PASS zbs_shift.sdc: current_design name zbs_top; equal to build/zbs/views/zbs_shift.sdc with the name mapped (1225 lines)
   PASS zbs.pins: equal to flow/zbs.pins; no cell line, since the hand-off cell is the RTL top
   PASS zbs_acc_loop.txt: equal to build/zbs/views/zbs_acc_loop.txt; no cell line, since the hand-off cell is the RTL top
   PASS zbs_sustained.txt: heading and commit 62c5eab01bf3; the file has no place for a cell name
   PASS zbs.gds top cell: one top cell, zbs_top, among 344 cells
   PASS zbs.gds geometry: equal to build/zbs/final.gds with the top cell mapped back to zbs_top (LayoutDiff: database unit, 33 layers, 344 cells, their instances and 443009 shapes)
   check-handoff: PASS

Hand-off cell zbs_compact on a copy of the zbs build, ``build/zbs_named``
-------------------------------------------------------------------------

The level zbs_compact's own flow was not run (its floorplan is being changed). The derivative's naming
was tested on a copy of the zbs build instead, with ``HANDOFF_CELL=zbs_compact``; ``DESIGN`` stays
``zbs``, so the files are named ``zbs.*``. Commands::

   cp -a build/zbs/. build/zbs_named/
   rm -rf build/zbs_named/handoff build/zbs_named/views
   make -o build/zbs_named/route.odb finish HANDOFF_CELL=zbs_compact BUILD=build/zbs_named THREADS=8
   make sustained-figures HANDOFF_CELL=zbs_compact BUILD=build/zbs_named THREADS=8
   make check-handoff HANDOFF_CELL=zbs_compact BUILD=build/zbs_named THREADS=8

The copied hand-off and views folders were removed first, so that no view of the zbs run could stand
in for one of this run. ``-o build/zbs_named/route.odb`` keeps make from redoing the stages before
finish: the copied stamps name ``build/zbs/...`` paths, and would otherwise redo every stage from
synthesis. The finish stage (finish, views, stream, hand-off copies and the loop report) took 20 s,
exit 0; the sustained run 2 s, exit 0 (``BENCH PASS``, commit 9e9189c). ``final.def``, ``final.odb``,
``final.spef`` and ``final.gds`` are equal by ``cmp`` to ``build/zbs``'s, so the layout stays
``zbs_top``. Against ``build/zbs/handoff`` by ``diff``: the Liberty files differ in the ``cell`` line
alone, the LEF in MACRO, FOREIGN and END, the netlist in the module line, each SPEF in ``*DESIGN``,
each SDC in ``current_design``, the pin-order file by its first line; the loop report by its first line
and by the build paths it names (``build/zbs_named/...``); the hand-off GDS is 57,180,830 bytes against
57,180,826 (klayout rewrites it; the top cell's name is four bytes longer), SHA-256 5aca49eb2660....

``make check-handoff`` printed (exit 0)::

   check-handoff: views in build/zbs_named/handoff, design zbs, RTL top zbs_top, hand-off cell zbs_compact
   PASS zbs.v: module name zbs_compact; equal to build/zbs_named/views/zbs.v with the name mapped (178784 lines)
   PASS zbs.lef: MACRO, FOREIGN, END name zbs_compact; equal to build/zbs_named/views/zbs.lef with the name mapped (3372 lines)
   PASS zbs_slow.lib: library zbs_slow, one cell zbs_compact with 249 pins, groups closed
   PASS zbs_typ.lib: library zbs_typ, one cell zbs_compact with 249 pins, groups closed
   PASS zbs_fast.lib: library zbs_fast, one cell zbs_compact with 249 pins, groups closed
   PASS zbs_typ.spef: *DESIGN name zbs_compact; equal to build/zbs_named/final.spef with the name mapped (2014865 lines)
   PASS zbs_slow.spef: *DESIGN name zbs_compact; equal to build/zbs_named/final_slow.spef with the name mapped (2014865 lines)
   PASS zbs_fast.spef: *DESIGN name zbs_compact; equal to build/zbs_named/final_fast.spef with the name mapped (2014865 lines)
   PASS zbs_func.sdc: current_design name zbs_compact; equal to build/zbs_named/views/zbs_func.sdc with the name mapped (1470 lines)
   PASS zbs_shift.sdc: current_design name zbs_compact; equal to build/zbs_named/views/zbs_shift.sdc with the name mapped (1225 lines)
   PASS zbs.pins: first line '# cell zbs_compact', the rest equal to flow/zbs.pins
   PASS zbs_acc_loop.txt: first line 'cell zbs_compact', the rest equal to build/zbs_named/views/zbs_acc_loop.txt
   PASS zbs_sustained.txt: heading and commit 9e9189cee01d; the file has no place for a cell name
   PASS zbs.gds top cell: one top cell, zbs_compact, among 344 cells
   PASS zbs.gds geometry: equal to build/zbs_named/final.gds with the top cell mapped back to zbs_top (LayoutDiff: database unit, 33 layers, 344 cells, their instances and 443009 shapes)
   check-handoff: PASS

The check seen to fail
----------------------

``make check-handoff-probe`` (``scripts/check_handoff_probe.py``) copies the hand-off folder to
``BUILD/handoff_probe`` and puts three faults into the copy: the functional SDC replaced by the tool's
own file, which names ``zbs_top``; in the GDS, whose top cell is named ``zbs_compact`` as it should be,
the first path on Metal2 (10/0) of the top cell moved 0.5 um east; the pin-order file removed. It runs
the check on the copy and passes only if the check exits 1 and fails exactly those three items. Command
and output (exit 0)::

   make check-handoff-probe HANDOFF_CELL=zbs_compact BUILD=build/zbs_named THREADS=8

   probe: zbs_func.sdc replaced by the tool's own file, which names zbs_top
   probe: zbs.gds top cell zbs_compact, path (1007520,520380;1007520,524580) w=200 bx=100 ex=100 r=false on 10/0 moved 0.5 um east
   probe: zbs.pins removed
   probe: $PYTHON_EXE scripts/check_handoff.py --build build/zbs_named --design zbs --top zbs_top --cell zbs_compact --pins flow/zbs.pins --handoff build/zbs_named/handoff_probe
   check-handoff: views in build/zbs_named/handoff_probe, design zbs, RTL top zbs_top, hand-off cell zbs_compact
   PASS zbs.v: module name zbs_compact; equal to build/zbs_named/views/zbs.v with the name mapped (178784 lines)
   PASS zbs.lef: MACRO, FOREIGN, END name zbs_compact; equal to build/zbs_named/views/zbs.lef with the name mapped (3372 lines)
   PASS zbs_slow.lib: library zbs_slow, one cell zbs_compact with 249 pins, groups closed
   PASS zbs_typ.lib: library zbs_typ, one cell zbs_compact with 249 pins, groups closed
   PASS zbs_fast.lib: library zbs_fast, one cell zbs_compact with 249 pins, groups closed
   PASS zbs_typ.spef: *DESIGN name zbs_compact; equal to build/zbs_named/final.spef with the name mapped (2014865 lines)
   PASS zbs_slow.spef: *DESIGN name zbs_compact; equal to build/zbs_named/final_slow.spef with the name mapped (2014865 lines)
   PASS zbs_fast.spef: *DESIGN name zbs_compact; equal to build/zbs_named/final_fast.spef with the name mapped (2014865 lines)
   FAIL zbs_func.sdc: current_design zbs_top where zbs_compact must stand
   PASS zbs_shift.sdc: current_design name zbs_compact; equal to build/zbs_named/views/zbs_shift.sdc with the name mapped (1225 lines)
   FAIL zbs.pins: build/zbs_named/handoff_probe/zbs.pins is missing
   PASS zbs_acc_loop.txt: first line 'cell zbs_compact', the rest equal to build/zbs_named/views/zbs_acc_loop.txt
   PASS zbs_sustained.txt: heading and commit 9e9189cee01d; the file has no place for a cell name
   PASS zbs.gds top cell: one top cell, zbs_compact, among 344 cells
   FAIL zbs.gds geometry: 2 differences from build/zbs_named/final.gds: path (1007520,520380;1007520,524580) w=200 bx=100 ex=100 r=false only in build/zbs_named/final.gds, cell zbs_top (hand-off zbs_compact) layer 10/0; path (1008020,520380;1008020,524580) w=200 bx=100 ex=100 r=false only in the hand-off GDS, cell zbs_top (hand-off zbs_compact) layer 10/0
   check-handoff: FAIL, 3 items
   check-handoff-probe: PASS, the check failed on exactly the three bad items and passed the other 12

At the level zbs the probe cannot make a view under an old name, and says so (exit 2 from make)::

   make check-handoff-probe THREADS=8

   check-handoff-probe: FAIL, the hand-off cell is the RTL top zbs_top: no old name to leave in place; run it on a build with another HANDOFF_CELL

A second bad copy was made by hand, not by a make target, with six other faults: the netlist replaced
by the tool's own (``module zbs_top``), the LEF's closing ``END zbs_compact`` set back to
``END zbs_top``, the typical Liberty's cell set back to ``zbs_top``, the fast SPEF cut after 1,000,000
bytes, the loop report without its first line, and ``final.gds`` copied in unrenamed. Commands::

   B=build/zbs_named; A=$B/handoff_adhoc; cp -r $B/handoff $A
   sed -i 's/^END zbs_compact$/END zbs_top/' $A/zbs.lef; cp $B/views/zbs.v $A/zbs.v
   sed -i 's/cell ("zbs_compact")/cell ("zbs_top")/' $A/zbs_typ.lib; cp $B/final.gds $A/zbs.gds
   head -c 1000000 $B/handoff/zbs_fast.spef > $A/zbs_fast.spef
   tail -n +2 $B/handoff/zbs_acc_loop.txt > $A/zbs_acc_loop.txt
   $PYTHON_EXE scripts/check_handoff.py --build $B --design zbs --top zbs_top --cell zbs_compact \
       --pins flow/zbs.pins --handoff $A

It exited 1 and printed, besides 8 PASS lines for the untouched views::

   check-handoff: views in build/zbs_named/handoff_adhoc, design zbs, RTL top zbs_top, hand-off cell zbs_compact
   FAIL zbs.v: module zbs_top where zbs_compact must stand
   FAIL zbs.lef: name places [('MACRO', 'zbs_compact'), ('FOREIGN', 'zbs_compact')], expected MACRO, FOREIGN, END once each
   FAIL zbs_typ.lib: cells ['zbs_top'], expected one named zbs_compact
   FAIL zbs_fast.spef: differs from build/zbs_named/final_fast.spef with the name mapped, first at line 46121
   FAIL zbs_acc_loop.txt: cell lines [], expected the first line 'cell zbs_compact' alone
   FAIL zbs.gds top cell: top cells ['zbs_top'], expected one named zbs_compact
   FAIL zbs.gds geometry: the top cell cannot be mapped back (see the top-cell item)
   check-handoff: FAIL, 7 items

Open points and weaknesses
--------------------------

- ``make scan-sim`` and ``make scan-sim-bad-gate`` read the hand-off netlist with ``--top $(TOP)``.
  At a level whose hand-off cell is not the RTL top they fail: ``scripts/check_scan_enable.py`` on
  ``build/zbs_named/handoff/zbs.v`` with ``--top zbs_top`` exited 1 with "module zbs_compact besides
  zbs_top: the netlist is not flat". Those targets were not changed here; they need ``--top
  $(HANDOFF_CELL)`` or the tool's netlist ``build/LEVEL/views/LEVEL.v``.
- The check compares each hand-off view with the tool's own file in the same build; it does not judge
  the tool's files themselves. The Liberty views have no second file (the tool writes the name), so
  only their library name, their one cell and its name, pins and closed groups are checked; on
  ``build/zbs_named`` they were diffed by hand against ``build/zbs``'s and differ in the cell line only.
- The GDS geometry item uses klayout's LayoutDiff without its meta-data option: the GDS header (library
  name, dates) is not compared. The probe moves a shape of the top cell only; a change inside a
  standard-cell or memory layout is within what LayoutDiff compares (all cells by name), but was not
  probed.
- ``zbs_sustained.txt`` has no place for a cell name (it names the RTL file ``rtl/zbs_top.v``), so the
  check only finds its heading and commit line; no cell line was added to it.
- The level zbs_compact's own flow was not run; its hand-off names were tested only through
  ``build/zbs_named`` as above.
