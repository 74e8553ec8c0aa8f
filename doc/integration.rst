Dacnis-ACQ integration notes
============================

``dacnis_acq`` is one hard block, placed once beside the channelizer. Its outline is an L of 2,124.48 x 4,180.68 um less the channelizer's notch of 1,002.24 x 2,071.44 um at the upper right, 6,805,691 um2 in all. The left column holds the corner, with the top's logic and its three SRAMs, and lanes 0 and 1 above it. A 120 um spine runs beside it over the full height, and the right column holds lanes 2 and 3 below the notch. Every outline figure follows from the lane outline of run hub-route. The symbol pins sit on the notch's two inner edges and every other pin on the bottom edge under the corner. Ports, registers and records are in the Dacnis-ACQ interface specification, the top's budgets in Dacnis-ACQ constraints and floorplan, and the lane instances, their places and their budgets in Dacnis-ACQ lane abstract and budgets.

Outline, pins and layers
------------------------

The top routes its signals on Metal2 to TopMetal1 and lays its supply straps on TopMetal2 over the whole L. The lanes obstruct Metal1 to TopMetal1 over their outlines. No part of the L is left free for the chip's own wires, so chip routes must go round the block. Standard-cell rows cover the whole outline, because the top's core area is the outline itself and each lane's rows span its full width. Cells may therefore sit right at the outline on every edge but one, and the chip must keep its own cells and wires at the kit's spacing from it. The exception is the notch's lower edge, where the row beneath holds no cells because the power grid lays no rail along that edge.

Every signal pin is 0.24 um wide and 1.00 um deep, at the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Place (um)
   * - Notch, vertical edge (x = 1,122.24)
     - Metal3
     - ``sym0``, then ``sym1``, each as valid, ready, start, tag, data
     - 10.08 to 148.68 above the inner corner, 2.52 apart
   * - Notch, horizontal edge (y = 2,109.24)
     - Metal2
     - ``sym2``, then ``sym3``, in the same order
     - 11.52 to 169.92 east of the inner corner, 2.88 apart
   * - Bottom, scan group
     - Metal2
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[20]``, ``scan_out[0]`` to ``[20]``
     - x = 13.44 to 157.92
   * - Bottom, APB group
     - Metal2
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - x = 174.72 to 450.24
   * - Bottom, core clock and reset
     - Metal2
     - ``clk``, ``rst_n``
     - x = 467.04 and 470.40
   * - Bottom, log group
     - Metal2
     - ``log_tvalid``, ``log_tready``, ``log_tlast``, ``log_tdata``
     - x = 487.20 to 708.96

Bus bits are in ascending order. Bottom pins are 3.36 um (seven Metal2 tracks) apart, with four empty pitches before the first pin and between groups, as ``flow/dacnis_acq/floorplan.tcl`` places them. The offset of every symbol pin is in the symbol-port pin order document (Dacnis-ACQ symbol-port pin order), which ``make pin-order`` writes from the placed top.

Power
-----

The top's supply pins are its TopMetal2 straps, 5 um wide, running east to west across the L at a 75.6 um pitch for each net. ``VSS`` straps lie at y = 20.0 + 75.6 n um and ``VDD`` straps at y = 57.8 + 75.6 n um, and three short ``VSS`` pieces end in the gaps between lanes (y = 1,026.00, 2,082.00 and 3,142.00 um). The chip's grid must join them where they end on the outline, at x = 2.50 um on the west edge, at x = 2,121.98 um on the east edge below the notch and at x = 1,117.74 um on the notch's vertical edge above it. ``make power-sources`` writes every one of these points into the ``[power]`` table of ``signoff/dacnis_acq.toml`` from the top's power grid, and the IR analysis feeds the top at exactly those points. Below TopMetal2 the top has TopMetal1 straps and Metal1 rails where it has rows, Metal5 straps over its SRAMs, and vias from TopMetal2 down to each lane's TopMetal1 supply straps where they cross.

The static IR-drop limit of 3% of the supply is split between the levels. The lane may lose 1.2% inside its outline, fed at its own TopMetal1 straps, and the top 1.8% from its strap ends to the lane straps and its own cells. The top's analysis loads each lane with the lane's power on its sign-off workload.

The power of each level on its sign-off workload and the static IR drop of each, with the runs that measured them, are given once, for the handed-off release, in the README's section "Targets" (rows "Power on the bench workload" and "Static IR drop"). Each IR figure is the larger of the drops on ``VDD`` and ``VSS``. ``make lane-power`` writes the lane run's power into the top's sign-off configuration, and ``make signoff`` fails when the committed figure is more than 0.05 mW off the lane's run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup and hold uncertainty (ns)
     - Insertion delay, pin to the top's registers
   * - ``clk``
     - 8.000 ns (125 MHz) in release 1.2. The block is specified for periods up to 8.695 ns (115 MHz).
     - 40 ns
     - 0.25 and 0.05
     - measured by ``make clock-structure``
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - 0.6 and 0.05 in ``func``, 0.25 and 0.05 in ``shift``
     - measured by ``make clock-structure``

Both clock pins are timed with an ``sg13g2_buf_8`` driving them. Every port budget counts from the mean clock arrival at the top's registers, not from the clock pin. The chip's clock tree must therefore deliver the channelizer's and the DMA's register clocks balanced against that arrival, which is the pin's insertion delay. The lanes' insertion delays are in the lane abstract document.

Each reset pin passes a two-stage synchronizer in its own domain (``u_core_reset`` for ``rst_n``, ``u_apb_reset`` for ``presetn``), for its assertion as well as its release. The reset may come from any clock or none, and the constraints bound its wire to the first stage to one core period with no hold check. Each clock must run while its reset is low, and the reset must stay low for at least three cycles of that clock so that the first stage samples it. The lanes take the top's synchronized core reset, so lanes and top leave reset at the same edge. The only other crossings are the APB handshake (``u_apb.request`` into ``clk`` and ``u_apb.acknowledge`` into ``pclk``, two stages each, with the address and data held while they cross) and the core's reset state taken into ``pclk`` through two stages.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Core reset alone
     - Every core register of the top and the lanes is cleared. ``sym{i}_ready`` and ``log_tvalid`` are low during the reset and in the first cycle after it. The time base restarts at 0, no carrier is owned and every carrier is due. The SRAM contents stay, but the log is emptied and a record being sent is torn. An APB access completes at once with ``apb_pslverr`` while the APB side sees the core in reset, which lasts up to 5 ``pclk`` cycles past the core's own reset.
   * - APB reset alone
     - The APB slave is idle two ``pclk`` edges after ``presetn`` falls. An access whose request had already crossed is completed in the core domain. The core domain, its configuration included, is unchanged.
   * - ``test_mode`` set
     - Each synchronizer is bypassed and the reset pin drives its domain directly.

Channelizer side
----------------

Stream i feeds lane i. ``sym{i}_ready`` is high whenever the core is out of reset, from the second cycle after the reset, so the channelizer needs no stall buffer. The channelizer must mark the first symbol of each 1,024-symbol window with ``sym{i}_start`` and keep ``sym{i}_tag`` at the carrier's tag for the whole window. A window that arrives while the lane has no free buffer is discarded and counted in the lane's ``DROPPED`` register, and the lane takes the next window that starts.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the pin, input and output (ns)
     - Driver assumed
     - Load (fF)
   * - ``sym{i}_valid``, ``_start``, ``_tag``, ``_data``, ``sym{i}_ready``
     - ``clk``
     - 0 to 3.5
     - ``sg13g2_buf_2``
     - 10

The channelizer's paths outside the pins may take up to 3.5 ns of the 8.000 ns period in both directions, as in release 1.1, counted from the top's mean register clock, and every minimum is zero, so the top meets hold on its own.

A symbol passes five clocked elements on its way to a capture buffer: the top's pin register, the top's register beside the lane, the lane's input register, the SRAM wrapper's pin register and the macro. If the pin register samples it at edge n, the macro writes it at edge n + 4, in every lane and whatever the gaps in ``sym{i}_valid``. The stage-count check found exactly five for every data, valid and start bit in all four lanes (run release-1.1, Dacnis-ACQ project checks).

The time stamp of a window is the top's 48-bit time base T in the cycle in which its start symbol is on the top's pins. T is cleared by the core reset and advances every ``clk`` cycle, and software reads it through ``TIME_LO`` and ``TIME_HI``. The rule is the same for all four streams, so stamps from different lanes compare directly. For example, two windows whose start symbols are on the pins of streams 0 and 3 in the same cycle get the same stamp.

DMA side
--------

The log stream is AXI4-Stream with 64-bit beats and three-beat records, timed on ``clk`` with 0 to 4.3 ns outside the pins and 20 fF on each output. Software should find records by their start marker (``8'hA5`` in bits 63:56 of the first beat) and length, not by ``log_tlast`` alone, because a core reset in the middle of a record leaves a torn record behind. A full log drops whole records and counts them in ``LOG_DROPS``, so a DMA that stops reading loses the newest records, never part of one.

Software
--------

APB3 runs on ``pclk`` with 0 to 9.0 ns outside the pins and 20 fF on each output. An access completes when the core domain has performed it, normally within 12 ``pclk`` cycles. Software enables carriers by writing their context words through ``MEM_ADDR``, ``MEM_WDATA`` and ``MEM_CMD``, with bit 63 set and, where a carrier needs its own lock threshold, bits 55:48. Writing bit 62 as 0 makes the carrier due at once. ``INTERVAL`` sets how long a carrier rests after each report. Statistics can be read or cleared at any time through the same registers, and an update in progress is never lost.

Scan
----

The top has 21 scan ports. Bits 0 to 15 carry the lanes' own chains through the top, and bits 16 to 20 the top's chains. The flops of each chain, the lockup latches between clock branches and the time of a full load are given once, in Dacnis-ACQ scan chains, section "Chains".

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Chain
     - Clock
   * - 4l to 4l + 3, for lane l = 0 to 3
     - chains 0 to 3 of ``u_lane{l}``, in bit order
     - ``clk``, with lockup latches between its gated branches
   * - 16 to 19
     - the top's ``clk`` chains
     - ``clk``, with lockup latches between its gated branches
   * - 20
     - the top's ``pclk`` chain
     - ``pclk``

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1, holds ``rst_n`` and ``presetn`` high, and runs both clocks at 40 ns (25 MHz). With ``test_mode`` set the reset synchronizers are bypassed, so a low reset pin would clear the chains. A bit needs as many cycles as its chain has flops to pass from ``scan_in`` to ``scan_out``, so a full load takes as many cycles as the longest chain has flops. In ``shift`` every data port has 0 to 10 ns outside the pin, and scan bit 20 counts from ``pclk``. In ``func`` the scan ports have 0 to 3.5 ns. The order of the elements in every chain is in the chain listing (``4_scan.chains``) that the scan stage writes for each level.

The shift simulation walks every chain through the netlist and shifts a pattern of length L + 96 through it. That is 25 chains in all, the lane's four on its own netlist and the top's 21 with the lanes inside, and Dacnis-ACQ scan chains, section "Shift simulation", names the runs in which they shifted correctly. The simulation has no delays. Shift timing is judged by the ``shift`` mode of the sign-off timing, and capture and fault coverage have not been checked.

Hand-off views
--------------

``make handoff RUN=name`` builds both levels to GDS and gathers what the chip team needs into ``build/handoff/``, one folder a level and one for the flat timing reports. ``RUN`` names the run in the manifest and is ``local`` when not given. Every view comes from a routed level's final database or from the files that the flow wrote beside it.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Made by
   * - ``LEVEL/LEVEL.gds``
     - Layout. The top's file contains the lane, the SRAMs and the kit's cells.
     - KLayout, from the final DEF (``lane-gds``, ``top-gds``)
   * - ``LEVEL/LEVEL.lef``
     - Abstract for placement and routing: pins, a full obstruction on every layer the level uses, and the supply pins ``VDD`` and ``VSS`` (TopMetal1 straps in the lane, TopMetal2 straps at the top)
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database (``flow/views.tcl`` for the lane, ``scripts/handoff_views.tcl`` for the top). The top's obstructions are then cut to the L, whose outline is on the OVERLAP layer.
   * - ``LEVEL/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing view at each corner
     - ``write_timing_model`` in one OpenROAD session a corner, from the final database and that corner's SPEF, clocks propagated, in mode ``func``, without the SDC's driving cells and derates. The top's views are timed with the lane's.
   * - ``LEVEL/LEVEL.v``
     - Final netlist without fill cells
     - ``write_verilog`` in the final stage
   * - ``LEVEL/LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics, with the capacitance scaled by 1.12 and 0.88 at the slow and fast corners
     - OpenRCX in the final stage
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - Stand-alone constraints for each mode
     - ``write_sdc`` after ``constraints/LEVEL.sdc`` was read in that mode on the final database, with ``clock_tree_built`` set and the slow and fast SPEF loaded (``scripts/handoff_sdc.tcl``)
   * - ``timing/flat_MODE_CORNER_CHECK.rpt``
     - Worst setup and hold paths of the assembled chip, lanes as netlists, in both modes at the slow and fast corners
     - ``make flat-timing``, copied from ``build/checks/flat_timing``
   * - ``MANIFEST.txt``
     - Size and SHA-256 of every file above, the commit, whether the work tree had changes, and the run name
     - ``scripts/handoff_manifest.py`` (generated)

The project SDC computes its port budgets through the sign-off command's helper, which the receiving flow does not have. The written SDC carries the same budgets as plain numbers, each against the clock pin of the register that the helper chose as nearest the mean clock arrival (``-reference_pin``). It is therefore meant for the routed level with propagated clocks, as in the table. The Liberty views carry no derates, because the level that instantiates them applies its own 5%.

The abstract writer obstructs the bounding box of each layer's shapes, which for the top includes the channelizer's notch. We therefore cut every obstruction of the top's abstract to the two rectangles of the L and add the outline as a polygon on the OVERLAP layer, so that the chip's placer and router see the notch as free. Its ``SIZE`` is still the bounding box.

``make handoff`` depends on the whole flow and ``lane-views``. ``make handoff-files`` gathers from what the flow last built and starts no flow stage. Both stop before writing anything when an input is missing or empty, or when a flat timing report is older than the top's final database. They also stop on any failed check:

- The lane's abstract and Liberty views are written again from the routed lane by ``scripts/handoff_views.tcl``, and they must equal the flow's byte for byte. The top was built with the flow's, and CI's early runs leave views of the placed lane in the same place.
- ``scripts/check_abstract.py`` holds each abstract and its three Liberty views to the level's netlist ports. It requires ``VDD`` with ``USE POWER`` and ``VSS`` with ``USE GROUND``, each with shapes on the level's supply pin layer, and prints the number of shapes it found. Where the abstract has an OVERLAP outline, every obstruction must lie inside it. The Liberty views list ``VDD`` and ``VSS`` as plain pins, which the check accepts.
- ``scripts/handoff_sdc_check.tcl`` reads each written SDC into a fresh OpenSTA session on the hand-off netlist, SPEF and Liberty views. It fails on a ``source`` command, a file path or a call of the helper in the text, and on any message while the file is read. The worst setup and hold slacks at both corners must then match those of the writing session within 1 ps.

``make handoff-cases`` runs the bad cases of these scripts (``tests/cases/handoff_*``). The manifest and abstract cases need no build and run in CI. The SDC and views cases read the routed lane.
