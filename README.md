# MDET

MDET is the soft-output MIMO detector of an uplink baseband partition: four spatial layers of
16-QAM on four receive antennas, one enumerated layer over all 16 points, MMSE parallel
interference cancellation on the other three, and max-log LLRs, sixteen 6-bit values per
resource element pass. It is hardened flat on ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V,
100 C), with seven SRAM macros in an L-shaped outline. The method follows "Low-Complexity MIMO
Detection Based on DRSD With ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV.

![routed layout of the reworked RTL](runs/route.png)

The block is **not signed off**. The RTL was frozen at `b5bcb9c` (see `runs/rtl_freeze.rst`), and
the changes made since, each with the report that called for it, are listed there; this commit
holds the reworked RTL of `d99aaca`. That RTL has been carried to a routed GDS without setup
repair (`build/f1`, `runs/r18`). Its whole sign-off run had not finished at landing: it was in
the timing audits, with routing, clocks, constraints, goals and the record unreported;
what it reported is in `runs/r18`. The RTL misses the clock by 304 ps after placement
(`runs/r16`). Figures come
from the runs named in the last column, on the RTL named in the row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| RE-pass rate at `L = 2` | one every 8 cycles | 8.00 cycles (`re_pass_cycles_x100` 800) | bench `workload`, on `d99aaca` |
| Latency | at most 64 cycles | 61 cycles at `L = 2`; `L = 1` is not supported (77 by the budget) | bench `workload`, `runs/r07` |
| Bit-exact against the model | every LLR | 12 runs pass, 0 mismatches; the bench also passes on the synthesized and final netlists | function checks, `runs/r18` |
| Coverage | 90% lines and branches | 98.8% lines, 95.7% branches | CI run of `8d9bc05` |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 (95%); survivors 7, 17, 21 and 91 are those answered in `runs/r08` and `runs/r12` | CI run of `8d9bc05`, `runs/r18` |
| Cells | at most 150,000 logic cells by the size check (100,000 planned) | 156,058 in all, 145,426 logic cells, at `L = 2`; size check passes | `runs/r18` |
| Outline | box 1.6:1, notch 40% by 45% | die 223.398 x 357.480 um, notch from (134.028, 196.560) | `runs/r11` |
| Utilization over the L | 53% | 53.00% at the floorplan, 54.93% after placement, 56.44% final | `runs/r16`, `runs/r18` |
| SLVT share | at most 28% of cells | 10.8% after placement, 14.4% of 160,717 cells final | `runs/r16`, `runs/r18` |
| core_clk WNS after placement | within 5% of 943 ps (-47 ps) | -304 ps, TNS -924 ns; -204 ps, TNS -439 ns with ABC's delay script, and -156 ps, TNS -276 ns with it on the RTL of branch `rt3`, both over the size check's bar | `runs/r16`, `runs/r20` |
| Bit-slice registers | at least 90% by script | 2,676 of 2,795 (95.7%), none beyond 2 um after routing | `runs/r18` |
| Scan chains | 8, within 5% | 8 of 2,060 to 2,061 flops, 2 lockup latches; the shift simulation passes on the final netlist (16,481 of 16,481 flops) | `runs/r18` |
| Detail route | no violations | 2 M6 spacing violations at notch-floor LLR pins, 0 antenna violations, 1,244,549 um of wire | `runs/r18` |
| Routed GDS, whole sign-off | SIGNOFF PASS | not a pass: run unfinished at landing; 16 checks pass, IR drop passes (2.41%, 2.34%), and setup, shift hold, slew, one LVS short, 6 DRC markers and the RTL match fail | `runs/r18` |

Open, in order of weight:
- Timing. After placement the reworked RTL misses by 304 ps, TNS -924 ns (`runs/r16`). ABC's
  delay script takes that to -204 ps and -439 ns but puts synthesis over the size check's bar
  (161,950 logic cells against 150,000, `runs/r20`). A third round of RTL changes (branch `rt3`,
  `runs/r19`) placed worse with the speed script, -390 ps, and best of all with the delay script,
  -156 ps and -276 ns, at 177,890 logic cells and 24.3% SLVT; it is not merged. Placement loses
  300 to 400 ps against unit synthesis on every large unit, mostly in wires and fanout trees.
- The GDS of the reworked RTL was routed without setup repair and went through the ECO stage
  with `ECO_REPAIR=0`, so hold rests on the clock tree stage's repair, the scan_en tree keeps its
  slew misses and shift-mode hold across the two clock trees is not balanced. The repaired ECO
  stage (`runs/r17`) reached its reroute on a copy of that database, with some 3,000 violations
  in the first pass against 3.6 million before, and was then killed for memory (27 GB) beside the
  sign-off run.
- The LLR pins on the notch floor reach 0.24 um down from the die edge at 196.29 um, past the
  ends of the M5, M6 and M7 supply straps at 196.137 um. Pins over a strap column overlap it: the
  sign-off run found a short of VSS to `llr_data[40]`, `[67]` and `[76]`, and six DRC markers and
  the router's two violations at `llr_data[9]` and `[67]` (`runs/r18`).
- The RTL match (`rtl` check) pairs too few registers: 12,986 of 15,757 registers' next states
  differ, with 1,175 RTL registers and 945 netlist registers left without a partner, while the
  final netlist is proved equal to the synthesized one.
- Area. 156,058 cells at `L = 2`, about three times the estimate of 50,000, and 145,426 logic
  cells against the size check's 150,000.
- `L = 1` misses the latency limit (review findings 8 and 23). `L = 2` is the build.
- Review findings 10 (hard-layer LLR scale), 24 (LLR scale precision at low SNR) and 25 (a
  clamped pivot at near-full-scale noise) are open in `doc/design_review.rst`.
- Timing-driven global placement stalled in its first resizer call on this netlist (`runs/r17`).
- CI took 46 minutes on the last run before this one, most of it synthesis, global placement and
  the early sign-off, against an aim of 20 minutes.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: units, slot schedule, memories, arithmetic, latency, clocks, test, floorplan |
| `doc/interface.rst` | ports, tags, handshakes, registers and reset behaviour, enough to verify from |
| `doc/design_review.rst` | the plan's review findings and the tests that cover them |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mdet` with parameter `LANES` |
| `tb/` | the self-checking top-level testbench (`mdet_tb`) and simulation models for the project's own runs |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated bench vectors (regenerate with `make vectors`) |
| `tests/unit/` | unit-level tests of the datapath units |
| `tests/scan/`, `tests/four_state/` | the scan shift simulation and the four-state run |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration with the specification's locked limits |

## Tools

The flow needs the tools installed on the ASAP7 machine image: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, GNU make and Python 3.

## Running

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks by signoff, the flow through global placement, `signoff --early` and the floorplan check |
| `make unit` | the unit-level tests |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make global`, `make place` | the flow stages to detail placement; a stage reruns only when the content of its inputs changes |
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | clock trees with hold repair, global and detail routing, the ECO on extracted parasitics, fill and the GDS |
| `make views` | the hand-off views: netlist, abstract LEF, SPEF, flat SDC and a Liberty model for each corner |
| `make signoff` | the whole flow, then `signoff run` and the project's own checks: scan shift simulation, four-state run, placement targets on the final database |
| `make check` | the floorplan and scan target check on the placed database |
| `make scan_shift`, `make four_state`, `make check_final` | the project's own checks alone |

Builds go to `build/`, which is meant to be a link to a cache folder outside the checkout.
`THREADS` (default 4) pins the thread count so runs repeat, and `LANES` (default 2) sets L.
`REPAIR_SETUP=0` skips setup repair, for trial passes far from the clock, and `ECO_REPAIR=0`
passes the routed database through the ECO stage unchanged. Every stage's hash
includes the thread count, so a stage run at another count starts the flow again from synthesis.
The paths of the checkout and of the build folder are not part of the hash, so a build folder
can be copied and carried on.
