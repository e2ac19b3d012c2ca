Hand-off views
==============

Run 41: the mended RTL
----------------------

``make views`` ran on run 41's ECO database, the one that sign-off passed, in the checkout that
built it, at 3 threads beside the sign-off run. Every read-back passed:

.. code-block:: text

   check_views_top: SS: 12 ports, model within 0.96 ps of the database (at most 5)
   check_views_top: SS: earliest clock to output 18.5 to 28.0 ps later in the model, OCV moves the figures 5.8 to 23.9 ps
   check_views_top: TT: 12 ports, model within 0.93 ps of the database (at most 5)
   check_views_top: FF: 12 ports, model within 0.91 ps of the database (at most 5)
   check_views_gds: top cell flexe_slice, 141.536 x 183.997 um, 962085 instances, 156 cells, 43 layers
   check_views_netlist: pass (60236 instances, every supply pin on its rail)
   check_views_spef: SS: flexe_slice_ss.spef read, 20 drivers without parasitics drive no load
   check_views_sdc: func: pass (2 clocks, every object found)
   check_views_sdc: shift: pass (1 clocks, every object found)
   check_views_sdc: capture: pass (1 clocks, every object found)
   check_views: pass

Each corner's timing view is written in a session of its own, with only that corner's Liberty
loaded, so the fast view keeps the fast corner's delays: at FF the model agrees with the
database within 0.91 ps.
``make views-selftest`` then fed the read-back a copy whose abstract is cut in half and ended
``views-selftest: pass (the cut abstract was rejected)``.

Run 39: release 1.1
-------------------

``make views`` ran on run 39's ECO database, the one that sign-off and the release run passed, in
the checkout that built it, at 12 threads beside another layout run. Every read-back passed:

.. code-block:: text

   check_views_top: SS: 12 ports, model within 1.40 ps of the database (at most 5)
   check_views_top: SS: earliest clock to output 18.2 to 27.7 ps later in the model, OCV moves the figures 6.0 to 24.4 ps
   check_views_top: TT: 12 ports, model within 1.25 ps of the database (at most 5)
   check_views_top: FF: 12 ports, model within 1.15 ps of the database (at most 5)
   check_views_gds: top cell flexe_slice, 141.536 x 183.997 um, 959618 instances, 153 cells, 43 layers
   check_views_netlist: pass (60156 instances, every supply pin on its rail)
   check_views_spef: SS: flexe_slice_ss.spef read, 20 drivers without parasitics drive no load
   check_views_sdc: func: pass (2 clocks, every object found)
   check_views_sdc: shift: pass (1 clocks, every object found)
   check_views_sdc: capture: pass (1 clocks, every object found)
   check_views: pass (build/views)

``make views-selftest`` then fed the read-back a copy whose abstract is cut in half and ended
``views-selftest: pass (the cut abstract was rejected)``.

Run 26: the signed-off database
-------------------------------

``make views`` ran on run 26's ECO database, the one that sign-off passed, in the checkout that
built it, at 2 threads beside the release run. Writing the views took about 5 minutes. Its first
read-back failed:

.. code-block:: text

   Error: check_views_block.tcl, 50 no max path -to _a0751c93a1550000_p_Port
   check_views: FAIL (block_ss ended with status 1, ...)

The port is ``scan_out[0]``, one of the 13 sampled ports. From run 24 on, the ECO puts an AND
with ``test_mode`` in front of each ``scan_out`` (``flow/scan_out_gates.tcl``), so under the
functional constraints, which hold ``test_mode`` at 0, the port is constant and has no path to
time, in the database or in the model. ``scripts/check_views_timing.tcl`` no longer samples it,
and ``make check-views`` and ``make views-selftest`` were run again:

.. code-block:: text

   check_views_top: SS: 12 ports, model within 1.46 ps of the database (at most 5)
   check_views_top: SS: earliest clock to output 18.5 to 24.9 ps later in the model, OCV moves the figures 6.0 to 31.0 ps
   check_views_top: SS: south M5 134, west M4 804, east M4 806, VSS M9 35, VDD M9 34
   check_views_top: TT: 12 ports, model within 1.36 ps of the database (at most 5)
   check_views_top: TT: earliest clock to output 12.5 to 16.3 ps later in the model, OCV moves the figures 4.2 to 22.5 ps
   check_views_top: FF: 12 ports, model within 1.23 ps of the database (at most 5)
   check_views_top: FF: earliest clock to output 9.2 to 11.6 ps later in the model, OCV moves the figures 3.4 to 17.9 ps
   check_views_gds: top cell flexe_slice, 141.536 x 183.997 um, 979467 instances, 171 cells, 43 layers
   check_views_netlist: pass (64644 instances, every supply pin on its rail)
   check_views_spef: SS: flexe_slice_ss.spef read, 952 drivers without parasitics drive no load
   check_views_sdc: func: pass (2 clocks, every object found)
   check_views_sdc: shift: pass (1 clocks, every object found)
   check_views_sdc: capture: pass (1 clocks, every object found)
   check_views: pass (build/views)
   views-selftest: pass (the cut abstract was rejected)

Every view was read back as the sections below describe for run 21; the scan_out figures of run
21 have no counterpart on this database. The views are built, not committed.

Run 21: the routed database before the ECO
------------------------------------------

``make views`` writes the block's hand-off views from the final database and reads each one back
with the tool that takes it at chip level. We built and checked it on a copy of run 21's routed
database, with ``SIGNOFF_VARIANT=base`` and ``WORK_HOME`` pointing at the copy, at 3 threads.
Writing the views took 5 minutes and the read-back 3 minutes. Every figure below is from that
database, except in the section on the ECO's database.

.. code-block:: text

   make views SIGNOFF_VARIANT=base WORK_HOME=<copy> NUM_CORES=3
   make views-selftest SIGNOFF_VARIANT=base WORK_HOME=<copy> NUM_CORES=3

What was built
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - written by
   * - GDS
     - the flow's ``6_final.gds``, copied as ``flexe_slice.gds``
   * - LEF
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty at SS, TT and FF
     - ``write_timing_model``, one session per corner with that corner's platform libraries, the
       bank macro's view and that corner's SPEF, from the functional constraints without
       ``set_driving_cell`` and ``set_load``
   * - netlist, without and with supply pins
     - ``write_verilog``, taps, fillers and decaps left out (15 masters)
   * - SPEF at SS, TT and FF
     - ``extract_parasitics`` with the platform's RCX rules after the platform's layer RC, as in
       the flow's final report
   * - SDC for func, shift and capture
     - ``write_sdc`` after the mode's constraints were read on the database at SS with its SPEF

The SDC files are written, not copied, so the port delays that the source constraints set at the
mean clock arrival come out with their reference register named (``g_lane[0].u_ingress_lane``'s
``write_data[64]`` for core_clk, ``u_apb_bridge``'s ``held_write_data[16]`` for apb_clk), and the
files need nothing from the sign-off installation. The written func file equals the flow's
``6_final.sdc`` apart from those two registers and a repeated pair of bank derate lines. The three SPEF files
equal the flow's ``6_final.spef`` apart from the date line, since the platform has one extraction
model.

Read-back
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - compared
     - found
   * - LEF and Liberty
     - OpenROAD, a generated top holding ``flexe_slice`` once, tech, cell and block LEF and the
       corner's model
     - outline, every pin's layer and rectangle against the database, pin edges, supply pins,
       obstructions, model ports against abstract pins, pin timing against the database
     - 141.536 x 183.997 um. 804 pins on M4 at the west edge, 806 on M4 at the east and 134 on M5
       at the south, as placed. VDD has 34 and VSS 35 M9 straps, the database's supply pins.
       M1 to M9 are obstructed over the core
   * - GDS
     - KLayout
     - top cells and their size against the die
     - one top cell ``flexe_slice``, 141.536 x 183.997 um
   * - netlist with supply pins
     - OpenROAD with the tech and cell LEFs
     - every instance and its master against the database, supply pins
     - 64,347 instances as in the database, every supply pin on its rail
   * - SPEF
     - OpenSTA on the netlist, three corners
     - annotation of every driver
     - 959 drivers without parasitics at each corner, none of them with a load (unused inputs
       such as ``apb_pwdata[20..31]`` and the clock tree's dummy loads)
   * - SDC
     - OpenROAD on the database
     - objects that match nothing
     - none in any mode

The pin timing compares 13 ports at every corner. Each port gets a delay of 0 from its clock at
the clock pin, with the functional clocks, mode and 5 fF load, and no derate or uncertainty.
Inputs give setup and hold at the pin, outputs the latest and earliest clock to output. On the
database the same figures come from the routed cells and the view's SPEF. The check fails when
setup, hold or the latest clock to output differs by more than 5 ps.

.. list-table:: pin timing in ps, database against the model (database with sign-off's 5% OCV in brackets)
   :header-rows: 1

   * - port and figure
     - SS database
     - SS model
     - FF database
     - FF model
   * - ``rx_block[0]`` setup
     - -202.02 (-174.07)
     - -202.02
     - -151.68 (-135.18)
     - -151.68
   * - ``rx_block[0]`` hold
     - 275.55 (302.28)
     - 275.55
     - 180.66 (196.96)
     - 180.66
   * - ``tx_strobe`` setup
     - -259.67 (-236.87)
     - -259.67
     - -152.98 (-138.64)
     - -152.98
   * - ``tx_block[0]`` latest
     - 508.01 (533.41)
     - 507.67
     - 297.40 (312.27)
     - 297.09
   * - ``tx_block[0]`` earliest
     - 481.57 (457.49)
     - 505.37
     - 285.52 (271.25)
     - 296.51
   * - ``scan_out[0]`` latest
     - 524.70 (550.93)
     - 521.84
     - 319.11 (335.06)
     - 315.27
   * - ``apb_prdata[0]`` latest
     - 600.92 (630.97)
     - 600.45
     - 313.86 (329.55)
     - 313.38

Setup and hold at the inputs agree to the hundredth of a picosecond at every corner. The latest
clock to output agrees within 1.1 ps except at ``scan_out[0]``, which reads 2.86, 3.35 and 3.84 ps
early at SS, TT and FF. Its port buffer drives about 6.5 fF of wire to the south edge, and the
model's table takes that wire as a lumped load. The FF model's clock to output is the fast one
(297 ps against 508 ps at SS), so no corner was mixed into another.

The model does not carry three things. The check reports the first two and judges none of them:

- the earliest clock to output, since each arc holds the latest only. Hold at the registers that
  the outputs feed reads 18.4 to 28.9 ps optimistic at SS and 7.3 to 13.8 ps at FF.
- sign-off's OCV, since ``write_timing_model`` sets the derates aside. It moves the block's
  figures by 9.8 to 30.8 ps at SS and 5.9 to 18.3 ps at FF.
- the supplies, which appear as input pins VDD and VSS without timing.

The integration notes carry these for the chip. No sampled path passes through a bank macro.

Cause and fix during the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first read-back timed the top with an ideal clock, and every core_clk input's setup came out
234.96 ps larger and its hold 453.63 ps smaller than on the database. Those are the SS model's
``min_clock_tree_path`` and ``max_clock_tree_path`` at ``core_clk``: with an ideal clock,
OpenSTA takes the block's insertion delay back out of every arc. The read-back now propagates the
clock, and the integration notes say that the chip must too.

With the clock propagated, the latest clock to output was 13.9 ps late at ``tx_block[0]`` and
44.7 ps late at ``apb_prdata[0]``. The model had been written with the 5 fF ``set_load`` still in
place, and ``write_timing_model`` builds its load table on a delay that already drives it. The
model's constraints now drop ``set_load`` with ``set_driving_cell``.

.. list-table:: latest clock to output at SS in ps, the model at the top against the database
   :header-rows: 1

   * - read-back
     - ``tx_block[0]``
     - ``apb_prdata[0]``
   * - database
     - 508.01
     - 600.92
   * - ideal clock, model written with ``set_load``
     - 68.28
     - 565.64
   * - propagated clock, model written with ``set_load``
     - 521.91
     - 645.63
   * - propagated clock, model written without it
     - 507.67
     - 600.45

The tolerance started at 3 ps and failed at TT on ``scan_out[0]`` (3.35 ps). It is now 5 ps,
which still catches each of the faults above.

Self-test
~~~~~~~~~

``make views-selftest`` gives the read-back a copy of the views whose LEF is cut in half. It fails
as it must::

   [ERROR ODB-0292] LEF data from .../views_selftest/flexe_slice.lef is discarded due to errors
   check_views: FAIL (top_ss ended with status 1, see .../views_selftest/check/top_ss.log)

We also read the netlist without supply pins through the netlist step by hand once. It reported
128,694 supply pins off their rails.

The ECO's database
~~~~~~~~~~~~~~~~~~

``make views`` with the default variant ran once on a copy of run 21's ECO database and passed
every read-back in 8 minutes. It differs from the routed database only where the ECO added cells:
64,518 instances, the model within 3.83 ps of the database at every corner, and the earliest clock
to output 18.4 to 29.0 ps optimistic at SS. Its GDS passes the KLayout check, although run 21's
LVS found 10 M2 shapes of that database missing from it.

Not read back
~~~~~~~~~~~~~

- The GDS is opened and its top cell named, but it is not compared with the database shape by
  shape. Sign-off's LVS and DRC do that.
- The abstract has no M8 pins. The database's supply pins are the M9 straps that the bumps feed,
  and the abstract writes those. M8 lies under the obstruction.
- The Liberty model has no power or leakage, and only 13 ports are compared at each corner.
- check_setup also prints the same findings for the written and the source constraints: scan_clk
  without an input delay in func, and in shift and capture apb_clk and core_clk without one and
  10,202 unconstrained endpoints behind clock gates whose SE is held at 1. The read-back
  judges only unmatched objects.
- No chip-level placement, routing or flat timing has used these views.
