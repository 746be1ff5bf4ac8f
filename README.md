# Ceroxylon-EC

Ceroxylon-EC is the echo and NEXT canceller of one 1000BASE-T port on IHP
SG13G2 at 137.5 MHz. It takes the four transmitted PAM5 symbol streams and
the four slicer errors, and returns one 14-bit replica per wire pair exactly
52 symbol periods after its symbol entered. Each of four identical hardened
partitions (`cx_pair`) holds an 80-tap echo canceller and three 16-tap NEXT
cancellers, adapted by a decimated sign-error LMS, with its 128 coefficients
in four `RM_IHPSG13_2P_64x32_c2` macros. The top level (`ceroxylon`) holds
the symbol FIFO and bus, block sequencing, the error and replica crossings
and the register port, in a strip four times as long as it is wide.

![routed top](runs/ceroxylon_routed.png)

## Release

Release 1.0 is the code of commit 7e9133a. `make signoff` from a clean
checkout of it with an empty `build/` ran for 153 minutes, ended with exit
0 and gave every figure of 1.0 again (in brackets below where main now
differs), and `signoff run --release` then passed at both levels
(runs/release.rst). The release notes (doc/release_notes.rst) list the
hand-off contents and the open items. Since 1.0, main has rebuilt the top
with a driver beside each partition pin and the partition's views with the
derates (44a10ca, 6c58940); no release has been made of that.

Release 1.1 is in preparation. So far main holds both levels' pins and
outline to release 1.0's by sign-off's frozen check (8e89c20, b1b6f28) and
writes the GDS and the hand-off SPEF without time stamps (71bd84a). The
other items listed under Status below are still open, so the figures
below are still those of main's layouts at d7eb3d9, which a fresh `make`
on another machine rebuilt from the committed files with both final
databases byte for byte the same (partition sha256 b5e9b766..., top
8d6b1909...).

## Targets and results

Both levels are signed off on main's layouts: the partition as the flow
built it at b99074c (unchanged since, and the layout of release 1.0), and
the top as the flow rebuilt it at 6c58940, with a driver beside every
partition pin, hold delay cells kept ahead of those drivers, and against
partition views that carry the derates (`make cx_pair_views
ceroxylon_gds`). `signoff run --record` ended
SIGNOFF PASS at `cx_pair` and at `ceroxylon` on them (records in
runs/closure.rst), and flat timing across both levels passes at both
corners. Where release 1.0 differs, its figure follows in brackets
(runs/release.rst). The RTL is frozen at e371a59. Setup is at the slow
corner with 5% OCV and 3% uncertainty, hold at the fast corner. Figures
are from those runs unless the last column names another.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Engine clock | 137.5 MHz (7.272 ns), slow corner | partition +0.054 ns, top +0.063 ns [+0.226] | signoff slack |
| Hold | 50 ps uncertainty, fast corner | partition +0.021 ns, top +0.052 ns [+0.059] | signoff slack |
| Flat timing across levels | met at both corners | setup +0.030 ns slow, hold +0.052 ns fast [+0.052, +0.041] | `make flat-timing` |
| Partition pins, views against flat | within 20 ps at every partition pin, setup and hold | hold within 18 ps at all 112 inputs [139 ps]; the check, which also judges setup and the outputs, fails on one output by 0.4 ps at hold and on 228 pins at setup, up to 83 ps [335] (runs/closure.rst) | `make boundary-agreement` |
| Flow against sign-off | within 10 ps | slow setup and hold equal at both levels; fast hold equal at the top [6 ps], 31 ps apart in the partition at one input port (runs/closure.rst) | `make timing-agreement` |
| Throughput | one block per 16 engine cycles | 16 | bench `back_to_back` |
| Replica latency | exactly 52 symbol periods | 52 (every replica) | bench `workload` |
| Sustained run | bit-exact, no writeback dropped or deferred | 1,108 blocks bit-exact; 70,976 rows due, 70,976 written on time, 0 deferred, 0 dropped | bench `workload` |
| Adaptation | coefficients converge | misalignment 1.0 to 0.027, error 19.3 to 0.85 | model test |
| Memory | at most 20 macros, no withdrawn shape | 16 `RM_IHPSG13_2P_64x32_c2`; none in either netlist | withdrawn-macro check, signoff macros |
| Cells | 17,000 a partition, 9,000 top | 43,316 a partition and 16,929 top placed [16,553] (36,004 and 9,371 at synthesis) | final stages |
| Outline | 4:1 at 52%, fixed at RTL freeze | die 4,875 x 1,232 um (6,007,217 um2, goal 5,894,033 to 6,010,000) | signoff goals |
| Utilisation | 52% at synthesis | 52.9% at synthesis, 63.7% with the trees; partition bands 61.5 to 64.6% | utilisation script |
| Channels | at most 30 um | 20.16 um | top floorplan |
| Port skew | 0.5 ns at functional port registers (1.2 ns in shift) | partition 0.461 ns; top 0.296 ns [0.306] in function, 0.568 ns [0.497] in shift | signoff clocks |
| Clock slew | 150 ps, typical corner | partition 110.8 ps, top 122.0 ps [120.5] | signoff clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 over at both levels; worst 277.5 fF partition, 288.6 fF top [284.5] | signoff electrical |
| Global and detailed route | no overflow, clean | overflow 0 and 0 router violations at both levels | route, ECO, sizing and port-hold stages |
| Antennas | kit rules | 0 nets at both levels | signoff antenna |
| Static IR drop | under 3% (1.5% + 1.4%) | partition VDD 0.880%, VSS 0.118%; top VDD 0.106%, VSS 0.098% [0.133%, 0.126%]; together VDD 0.986%, VSS 0.216% [1.013%, 0.244%] | signoff ir, `make ir-sum` |
| Power | workload of the sustained run | partition 94.8 mW; top 399.7 mW [398.8], typical corner | signoff power |
| DRC and LVS | clean | clean at both levels | signoff drc, lvs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (two points excluded) | signoff coverage |
| Mutants | 85% of all, 70% of control | partition 26 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | signoff mutants |
| Scan | full scan, every chain shifts | 19 chains flush through both routed netlists, and fail on a cut link | scan-flush script |
| Hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, memory map | built from main's layouts and read back (`make handoff`); doc/memory_map.rst | runs/handoff.rst |

## Status

Closed:

- specification, interface, review table, memory map and integration notes
  (doc/);
- RTL freeze at e371a59 and the outline that 52% gives;
- bench, coverage and mutants at both levels, the model's convergence test
  and the four-state check, all in CI;
- both levels' layouts at SIGNOFF PASS (every check of `signoff run`,
  `levels` included), flat timing at both corners and the IR sum;
- full scan at both levels and its flush through both routed netlists;
- the hand-off views of both levels, read back, with the pin order of both
  neighbours (handoff/, runs/handoff.rst);
- release 1.0: `make signoff` from a clean checkout of 7e9133a reproduced
  every figure of 1.0, and `signoff run --release` passed at both levels
  (SIGNOFF PASS, 29 and 31 checks; runs/release.rst).

Open (those of release 1.0 with their reasons in the release notes):

- at the partitions' pins the top's timing against the views and flat
  timing agree within 18 ps for hold at every input on main's layouts
  (0.139 ns in release 1.0), but `make boundary-agreement`, which judges
  every pin at setup and hold against 20 ps, still fails: by 0.4 ps at
  one output at hold, and at 228 pins at setup, up to 83 ps at outputs
  that drive long top wires from the partition's `buf_1` output buffers
  and 55 ps at inputs (runs/closure.rst). `make signoff` therefore fails
  after its other scripts have run. Flat timing passes at both corners;
- the top's own hand-off Liberty holds its input setup and hold values
  without the constraints' derates, which `write_timing_model` leaves
  out (the partition's views carry them since 1.0, not release 1.0's);
- the ECO stage's design-rule repair sizes its long-wire buffers on
  estimated wires: on main's top it left the FIFO's read-pointer paths
  2.53 ns short of setup, which the sizing stage then recovered
  (runs/closure.rst);
- under the stricter antenna deck of sign-off's closing notes, 8 gate
  shapes inside the partition reach ratios of 237.9 to 250.0, over the
  220 that may stand (runs/release.rst); the kit's deck and sign-off pass;
- eight surviving mutants, within the limits at both levels; each changes
  nothing at the ports in the modes and resets that the specification
  allows, so no bench test was found for them; make mutant-proofs proves
  all eight equivalent there (runs/mutants.rst).

- neither level has spare cells for a metal-only ECO;
- the partition flow times its ports against its own reference register
  at the fast corner, not sign-off's, and the fast-corner setup gaps
  between flow and sign-off (-39 and +141 ps in release 1.0) are not
  explained.

Closed since release 1.0 for 1.1: the frozen pins and outline at both
levels (`signoff run --only frozen` PASS, 3 of 3 items at each level, on
main's layouts), and GDS and SPEF writes that repeat to the byte (two
streams of the partition agree).

`signoff/pending` is empty.

## Use

The test command, run by CI:

    make ci

It needs the tools of the machine image: `signoff` (the project's sign-off
command, which judges every level; only its SIGNOFF PASS counts as signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog 13, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make ci` runs the locked-limit comparison, the model's
convergence test, the four-state check, signoff's design, bench, mutant and
coverage checks of both levels, the partition's flow through global
placement with its floorplan and withdrawn-macro checks, the IR-sum script
on its pass and fail cases, and signoff's early checks of both levels.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` whole at both levels, then the project's own scripts: the scan
flush at both levels, flat timing, the comparison of views and flat
timing at the partitions' pins (`make boundary-agreement`), the IR sum,
utilisation and clock latency across levels, the four-state check, the
withdrawn-macro check and the flow's final slack beside sign-off's (`make
timing-agreement`). The scripts all run even after one fails, and make
then fails.
`make handoff` writes the hand-off views of both levels from the final
layouts (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per
mode, the pin order of both neighbours) with a manifest, and reads them
back. Both take hours and run outside CI.
`make frozen-pins` writes each level's die, rows, macros and pins from its
final layout into `flow/LEVEL/pins_1.0.def`, which sign-off's frozen check
compares every later layout with. It was run on layouts whose pins and
outline are release 1.0's, and is not run again unless those change on
purpose.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and its convergence test |
| `tb/` | top-level testbench and the SRAM model wrapper it counts writebacks with |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | technology set-up, synthesis settings, the Tcl stages and the hand-off rules |
| `scripts/` | the project's own checks and record scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, memory map, integration notes |
| `runs/` | run table, run records, layout pictures |
