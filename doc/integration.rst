Dacnis-ACQ integration notes
============================

These notes are for the chip team that places ``dacnis_acq`` beside the channelizer and the system bus. Ports, registers and records are in the interface specification, and the floorplan and budgets in the constraints document.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``pclk`` (50 MHz) are unrelated. Both reset pins are synchronized inside, for assertion as well as release, so the clocks must run while a reset is low, for at least three cycles of its clock. A core reset alone leaves the APB side working, and an APB reset alone leaves the configuration and all traffic untouched. During scan shift both reset pins must be held high, and ``test_mode`` must be 1 whenever ``scan_en`` is.

Channelizer side
----------------

The four symbol streams enter on the notch's inner edges, streams 0 and 1 on the vertical edge and streams 2 and 3 on the horizontal one. Each stream is one block of 26 pins from the notch's inner corner outward, in the order valid, ready, start, tag and data. The pin order, layer and offset of every symbol pin is in the symbol-port pin order document (``doc/symbol_pins.rst``, written from the placed top by ``make pin-order``). ``sym{i}_ready`` is high whenever the core is out of reset, so the channelizer needs no stall buffer. It must mark the first symbol of each 1,024-symbol window with ``sym{i}_start`` and keep ``sym{i}_tag`` at the carrier's tag for the whole window. A window that arrives while the lane has no free buffer is discarded and counted in the lane's ``DROPPED`` register, and the lane takes the next window that starts. The time stamp of a window is the subsystem's time base in the cycle in which its start symbol is on the pins, the same in every lane.

DMA side
--------

The log stream is AXI4-Stream with 64-bit beats and three-beat records. Software should find records by their start marker (``8'hA5`` in bits 63:56 of the first beat) and length, not by ``log_tlast`` alone, because a core reset in the middle of a record leaves a torn record behind. A full log drops whole records and counts them in ``LOG_DROPS``, so a DMA that stops reading loses the newest records, never part of one.

Software
--------

Software enables carriers by writing their context words through ``MEM_ADDR``, ``MEM_WDATA`` and ``MEM_CMD``, with bit 63 set and, where a carrier needs its own lock threshold, bits 55:48. Writing bit 62 as 0 makes the carrier due at once. ``INTERVAL`` sets how long a carrier rests after each report. Statistics can be read or cleared at any time through the same registers, and an update in progress is never lost.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and gathers, under ``build/handoff/``, each level's GDS, final netlist, extracted parasitics for the slow, typical and fast corners and constraints, and the lane's abstract (LEF) and Liberty views for the three corners. The constraints source the sign-off command's port-budget helpers (``/opt/signoff/sdc.tcl``), which the receiving flow needs beside them. Each Liberty view was written in an OpenROAD session with only its own corner loaded, from the routed lane with its extracted parasitics, and without the port drivers, so the top's timing of a lane uses that corner's own clock-to-output.
