Dacnis-ACQ scan chains
======================

Every flop is a scan flop on ``scan_en`` from the floorplan on, and the chains are stitched after placement by ``flow/scan.tcl``. The stage reads ``4_place.odb`` of a level and writes ``4_scan.odb``, the netlist ``4_scan.v`` and the chain listing ``4_scan.chains``, which gives every element of every chain in shift order. ``test_mode`` keeps its RTL role: it opens the clock gates and lets each reset pin drive its domain directly.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Scan bits
     - Clock
     - Flops per chain
   * - ``acq_lane``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk`` and its 63 gated branches
     - 862, 889, 875 and 875
   * - ``dacnis_acq``
     - ``scan_in[15:0]`` to ``scan_out[15:0]``, lane l on bits 4l+3 to 4l
     - ``clk``
     - the lane's chains
   * - ``dacnis_acq``
     - ``scan_in[19:16]`` to ``scan_out[19:16]``
     - ``clk`` and its gated branches
     - 458, 458, 458 and 459
   * - ``dacnis_acq``
     - ``scan_in[20]`` to ``scan_out[20]``
     - ``pclk``
     - 87

A full load or unload through the scan ports takes as many shift cycles as the longest chain has flops: 889 cycles, a lane's chain 1, which at the 40 ns shift clock (25 MHz) is 35.56 us, for the lane alone and for the chip, since the top's ports carry the lanes' chains. The lockup latches between clock branches are counted in the table of section "Stitching". The figures are those of the scan stages of run dev-1.3p, built from the flow and RTL of commit c8c4357 (the same as those of run dev-1.3o), and ``4_scan.chains`` is the reference for each run. The chains per clock come from ``scan_chains`` in ``flow/<level>/settings.tcl``, either a count on the level's only clock or a list of port bits for each clock, and ``scan_partitions`` names the first top bit of each lane instance.

Stitching
---------

We first group the flops of a clock by their clock branch, which is the net at the flop's clock pin: the root or the output of one clock gate. The branches are taken in order of their mean place along the edge that holds the scan pins, and one route is built through each branch in turn, by nearest neighbour and then by two-opt. That route is cut into pieces of equal flop count, one per chain, and the pieces go to the scan pins in order along the same edge. Within a chain the route is improved once more, starting at its ``scan_in`` pin.

A flop whose output feeds nothing but the D pin of another flop on its branch is always followed by that flop. This keeps the first stage of every synchronizer (the three in ``u_apb``, ``u_core_reset`` and ``u_apb_reset``) in front of its second stage, so that no chain leaves a first stage elsewhere or ends on one. The lane has 1,015 such pairs and the top 135 (run dev-1.3p).

Where a chain passes from one branch to another, an ``sg13g2_dllrq_1`` lockup latch is placed beside the last flop of the old branch, with ``GATE_N`` on that branch and ``RESET_B`` on its own ``sg13g2_tiehi``. Since synthesis gates every bank of four or more flops with one enable, the chains pass between many branches (the SRAM wrappers' pin registers have gates of their own in the lane); the table below counts the latches. The top's chains on ``clk`` pass its own gated branches in the same way, and ``pclk`` has a chain of its own.

A hop longer than 150 um starts with an ``sg13g2_buf_1``, so that the flop's functional loads don't see the scan wire, and every scan port gets a buffer beside its pin. The stage then repairs the added loads, sizes cells to win back setup, and legalizes. It fails if any ``SCD`` pin is still open or if ``check_setup`` reports anything.

At the top the RTL ties the lanes' ``scan_in`` low and leaves their ``scan_out`` open. The stage wires them to the top's ports through the port buffers, and it leaves them alone once the netlist already has that wiring.

.. list-table::
   :header-rows: 1

   * - Level
     - Lockup latches
     - Hop buffers
     - Flop to flop wire
     - Worst setup, slow, placement and scan stages
   * - ``acq_lane``
     - 63
     - 56
     - 89.8 mm
     - +0.027 ns, +0.041 ns
   * - ``dacnis_acq``
     - 30
     - 22
     - 58.5 mm
     - +0.117 ns, +0.119 ns

The table gives the scan stages of run dev-1.3p, the top's with the routed lane's views. The setup figures are the worst slack in the summaries of the placement and scan stages. In the lane the stitched chains cost setup until the scan stage's own repair, which starts at -0.121 ns and ends at +0.060 ns before legalization; at the top that repair finds nothing to do.

Shift simulation
----------------

``scripts/scan_shift.py`` first walks every chain through ``4_scan.v``, from ``scan_in`` through buffers, lockups and lane instances to ``scan_out``, and stops if the walk differs from the listing in any element. It then simulates the netlist in Icarus with the kit's cell and SRAM models, read in place from the PDK, and the top together with the lane's netlist. The bench holds ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` at 1, runs both clocks at 40 ns and holds every other input at 0.

Each chain of length L gets 16 zeros, a walking one, 15 zeros, 32 alternating bits and then a PRBS7 sequence, L + 96 bits in all. The bit that enters in cycle n must leave in cycle n + L, for every bit of the pattern, so the walking one appears in cycle L + 16. The bench runs until the last bit of the longest chain's pattern has left, which takes 2L + 98 cycles for a longest chain of L flops. A chain that is a flop shorter or longer, cut, or out of order fails on the first differing bit.

The kit's models change Q in the same time step as the clock edge, so a flop behind a clock gate or a clock buffer would take its neighbour's new value. The simulation netlist therefore delays every register output by 50 ps, which puts every capture of an edge ahead of any output change.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Run time
   * - ``scan-shift-lane``
     - 4 chains, longest 889 flops, a pattern of 985 bits, 1,876 cycles
     - 53 s of simulation (run dev-1.3n)
   * - ``scan-shift-top``
     - 21 chains through the four lanes, longest 889 flops (a lane's), a pattern of 985 bits, 1,876 cycles
     - 301 s of simulation (CI on commit c8c4357, placed lane views)
   * - ``scan-shift-cases``
     - both bad cases on the lane
     - 20 s

The cycle counts follow from the chain listings above. The run times are those of the runs named, with other jobs on the machine.

``scan-shift-cases`` passes only if the comparison rejects each case on exactly the chain that the case changes. A crash, a missing file or a structural fault fails it.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
   * - ``tests/cases/scan_shift_wrong_length.txt``
     - Chain 2 expected one flop longer than stitched
   * - ``tests/cases/scan_shift_broken_chain.txt``
     - ``SCD`` of flop 300 in chain 1 tied low

The simulation has no delays, so it shows the order and length of the chains but not their timing. Shift timing is judged in the ``shift`` mode, and capture and fault coverage are not checked here.
