Scan shift, four-state run and placement targets
================================================

Three targets of the specification are not measured by ``signoff``, so the project checks them
with its own scripts. ``make signoff`` runs them after the flow's final stage and the signoff
command, and each prints one PASS or FAIL line per item and exits non-zero on any FAIL or on
anything it could not read.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it judges
   * - Scan shift
     - ``tests/scan/run.sh DATABASE``
     - Every chain of the flow's netlist shifts its own ``scan_in`` to its own ``scan_out``
       with the traced length and polarity, and the chains together hold every scan flop.
   * - Four-state run
     - ``tests/four_state/run.sh``
     - No ready, valid, ack or tag is X or Z in 1,000 core cycles after both resets end, with
       traffic on every port, and no LLR word is unknown.
   * - Placement targets
     - ``CHECK_STAGE=final PLACED_DB=... scripts/check_floorplan.tcl``
     - SLVT share, bit-slice sites, chain balance, lockup latches and chain ends, next to the
       floorplan items the script already had.

Scan shift
----------

``write_verilog`` from the database gives the netlist. The kit's Verilog models cover RVT cells
only, so LVT and SLVT names are mapped onto them for simulation. Its sequential cells are UDP
tables, which Verilator does not read, so the scan flop and the lockup latch have two-state
models of our own (``tests/scan/scan_cells.sv``), and the clock gate and macros use the models
in ``tb/sim_models``. Both clock ports carry the shift clock and ``scan_en`` is 1.

A Python tracer follows each chain from ``scan_in`` through flops, the lockup latch, buffers and
inverters, and gives the expected length and polarity (every SDFH inverts). The logic that only
reaches D pins of flops whose SE hangs on ``scan_en`` is then trimmed, because with SE = 1 it is
unobservable. Verilator removes the same logic itself, but only after a three-minute build. On the
global placement the trimmed netlist keeps 16,396 of 200,042 cells (the 16,350 scan flops, the
lockup latch, the clock gates and their enable logic), and on the detail placement 17,543, the
``scan_en`` tree included. Each chain gets its own pseudo-random stream for 2,556 cycles,
and each ``scan_out`` must carry its own ``scan_in`` at the traced length, on 512 or more bits.

Four-state run
--------------

Icarus 13 cannot read the lane's unpacked array parameters or the prior mapper's table
function, so the RTL is elaborated by ``read_slang`` and written back as word-level Verilog with
the SRAM and clock-gate models of ``tb/sim_models``. The testbench loads 48 subcarriers into bank
0, sends 48 pass-0 samples and 24 pass-1 samples with their priors, holds ``llr_ready`` low
13 cycles in every 97, and makes 16 register accesses, among them a commit. The RTL's own
assertions count as failures.

We looked for the X problem that Icarus once had with the inversion. Simulating
``mdet_inversion.sv`` from source in Icarus, with the rest elaborated as above, every LLR word
of the run is unknown (72 of 72) while every control output stays known. The cause is in
Icarus, not in the RTL. The divider operand ``d_value[D_S0M]``, which the operand process reads
as ``st2_q[hop(7, 2)].w0m.re``, stays X for all 1,036 cycles, although ``st2_q[0]`` is known in
1,002 of them. The same RTL elaborated by ``read_slang`` gives no unknown LLR word, and the
signoff bench checks those words bit for bit against the model (``runs/r04``). A small case with
the same construct outside the inversion did not reproduce it, so we have no reduced test for
it.

Placement targets
-----------------

``scripts/check_floorplan.tcl`` gained a stage ``final``. It reads the bit-slice sites from
``BITSLICE_SITES`` or the build folder, leaves fillers and decaps out of the cell area and the
SLVT share, fails a database without routing, and no longer tolerates cells in the notch. The
chain trace now follows every buffer branch, because placement repair buffers a flop's
functional loads and moves them behind the ``scan_out`` buffer. The lockup latches and the chain
ends have items of their own.

To try the final stage before a routed database exists, we built a clock tree and fillers on a
scratch copy of the detail placement (``clock_tree_synthesis`` with SLVT buffers and sink
clustering, then ``detailed_placement`` and ``filler_placement``). Latency balancing put 115
delay buffers in series ahead of the ``core_clk`` tree. The walk from a clock pin back to its
port stopped after 20 stages, found no port for the flops behind such a chain, and reported 679
clock changes without a lockup latch. The walk now allows 1,000 stages.

Results on the present design
-----------------------------

The global placement of ``runs/r02`` (``6_global.odb``) passes all three, and so does a
detail-placed database of the same netlist from the placement stage under development
(``7_place.odb``, 20 December 05:17). The scratch clock tree (``cts_fill.odb``) passes every
item but ``final_routing``. There is no routed database yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
     - Run time
   * - Scan shift
     - ``6_global``
     - PASS, chains of 2,044, 2,044, 2,043, 2,044, 2,044, 2,044, 2,043, 2,044 flops, all
       16,350 shifted
     - 89 to 115 s
   * - Scan shift
     - ``7_place``
     - PASS, the same lengths, 17,543 cells kept
     - 126 s
   * - Scan shift
     - ``cts_fill``
     - PASS, the same lengths through the clock tree, 19,695 of 524,524 cells kept
     - 124 s
   * - Four-state run
     - RTL
     - PASS, 0 unknown in 1,000 core and 235 cfg cycles, 0 of 72 LLR words
     - 24 to 55 s
   * - Placement targets
     - ``6_global`` (stage ``global``)
     - PASS, SLVT 18.5%, 2,895 of 3,006 bit-slice registers on site (96.3%), 1 lockup latch
       at 1 clock change
     - 13 to 30 s
   * - Placement targets
     - ``7_place`` (stage ``place``)
     - PASS, SLVT 18.2% of 197,158 cells, worst bit-slice distance 0.000 um
     - 31 s
   * - Placement targets
     - ``cts_fill`` (stage ``final``)
     - FAIL on ``final_routing`` only, 54.62% placed without the 317,041 fillers and decaps,
       SLVT 19.6% of 201,039 cells
     - 47 s

Run times vary with the load of the shared machine, and every run used two threads.

Failing inputs
--------------

Each script was run once on a scratch copy with faults in it.

The scan shift ran on a netlist with ``scan_out[2]`` and ``scan_out[3]`` swapped, the SI of the
1,000th flop of chain 5 tied low, and the 500th flop of chain 1 taken off its chain:

.. code-block:: text

   FAIL  scan_chain_2           ends on scan_out[3] after 2043 flops
   FAIL  scan_chain_3           ends on scan_out[2] after 2044 flops
   FAIL  scan_chain_5           open at _005803_ after 999 flops
   FAIL  scan_structure         15304 of 16350 scan flops on 8 chains, lengths 2044 2043 2043 2044 2044 999 2043 2044, 1 lockup latches
   FAIL  scan_shift_2           expected scan_in[2] after 2043 cycles, carries scan_in[3] after 2044 cycles
   FAIL  scan_shift_3           expected scan_in[3] after 2044 cycles, carries scan_in[2] after 2043 cycles, inverted
   FAIL  scan_shift_5           expected scan_in[5] after 999 cycles, carries no scan input at any delay up to 2108
   FAIL  scan_shift_total       10218 of 16350 scan flops shifted through
   SCAN FAIL

The shortened chain 1 shifts correctly at its new length of 2,043, so it fails through the
flop count, not through its own line.

The four-state run used a copy of the RTL in which the output FIFO's ``count_q`` has no reset
(only the FAIL lines are shown):

.. code-block:: text

   FAIL  smp_ready              unknown in 125 of 1000 core cycles
   FAIL  chn_ready              unknown in 875 of 1000 core cycles
   FAIL  llr_valid              unknown in 1000 of 1000 core cycles
   FAIL  llr_tag                unknown in 1000 of 1000 core cycles
   FAIL  llr_data               unknown in 0 of 0 LLR words
   FAIL  traffic                0 of 144 beats, 0 of 72 samples, 0 of 24 priors, 0 of 72 LLR words, 16 of 16 register accesses
   FAIL  rtl_assertions         21000 failed, first at build/four_state/mdet.v:54999:
   FOUR-STATE FAIL

The placement check ran on two edited copies of ``6_global.odb``. The first has a bit-slice
register moved 3 um, the lockup latch bypassed and two ``scan_out`` pins swapped. The second has
25,000 RVT cells turned SLVT and ``scan_out[0]`` moved onto the first stage of the acknowledge
synchronizer:

.. code-block:: text

   FAIL  scan_chains            8 chains hold 16350 of 16350 scan flops: {chain 2 ends on scan_out[3]} {chain 3 ends on scan_out[2]}
   FAIL  scan_lockup            1 clock changes, 0 lockup latches: {chain 0 changes clock at u_gram_mf.g_gram_acc\[1\].ring_im\[0\]\[3\]$_SDFF_PP0_ without a lockup latch}
   FAIL  bitslice_sites         2895 of 3006 registers placed by script (96.3%), 1 beyond 2 um, worst 3.000 um

   FAIL  slvt_share             31.4% of 193598 cells (28% at most)
   FAIL  scan_chains            8 chains hold 14408 of 16350 scan flops: {chain 0 stops after 102 flops}
   FAIL  scan_balance           lengths 102 2044 2043 2044 2044 2044 2043 2044 (within 5%)
   FAIL  scan_ends              1 chains end on a synchronizer's first stage: {chain 0 ends on the first stage u_cfg_regs.u_ack_sync.stage1_q$_SDFF_PN0_}

Stage ``final`` on the unrouted ``6_global.odb`` fails with ``final_routing`` (0 nets carry
routing) and ``notch_keepout`` (the nine unlegalized cells), and a database path that does not
exist stops the script with ORD-0007 and exit code 1.

Not run or not checked
----------------------

- ``make signoff`` as a whole. Its ``finish`` target does not exist yet, and ``FINAL_DB``
  defaults to ``build/flow/10_finish.odb``, which must be set to the final stage's output.
- No check ran on a routed database. The scratch clock tree is not the flow's own, and no hold
  buffers were inserted, so the chain trace through hold buffers is untested.
- The scan shift is zero-delay. Hold in shift and the lockup latch's timing belong to signoff's
  slack check in mode ``shift``. A bypassed lockup latch does not change a zero-delay shift, so
  only the placement check finds it.
- The scan flop and latch models are our own, not the kit's UDPs.
- The four-state run simulates the ``read_slang`` elaboration, not the SystemVerilog source,
  and covers one window with 72 RE passes and no reset during traffic.
