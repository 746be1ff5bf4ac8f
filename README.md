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

Release 1.1 is in preparation and not declared. Main (b021083 and the
commit that carries this README) holds both levels laid out again for it:
spare cells at both levels, pins placed from release 1.0's, a receiver
beside every partition output at the top, the stricter antenna deck's
repair in the partition flow, the top's Liberty per sign-off mode, and
the mutant proofs in the repository. The figures marked 1.1 below come
from `signoff run` on these layouts (both SIGNOFF PASS);
the rest are still those of d7eb3d9. `make boundary-agreement`, and so
`make signoff`, still fail (Status).

## Targets and results

Main's layouts are those of the 1.1 flow (b021083), built from the committed flow
and not yet released: the partition's `signoff run --record` ended
SIGNOFF PASS (29 checks), and so did the top's run after it (32 checks,
`levels` and `record` included). Figures marked 1.1 come from those runs and
the scripts after them; the others are still those of the d7eb3d9
layouts, whose records are in runs/closure.rst, or of release 1.0 where
named (runs/release.rst), and figures in brackets are release 1.0's. The
RTL is frozen at e371a59. Setup is at the
slow corner with 5% OCV and 3% uncertainty, hold at the fast corner.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Engine clock | 137.5 MHz (7.272 ns), slow corner | 1.1: partition +0.064 ns, top +0.133 ns (1.0: +0.054, +0.226) | signoff slack |
| Hold | 50 ps uncertainty, fast corner | 1.1: partition +0.017 ns, top +0.045 ns (1.0: +0.021, +0.059) | signoff slack |
| Flat timing across levels | met at both corners | 1.1: setup +0.065 ns slow, hold +0.041 ns fast [+0.052, +0.041] | `make flat-timing` |
| Partition pins, views against flat | within 20 ps at every partition pin, setup and hold | 1.1: fails on 302 pins at setup (views up to 105 ps pessimistic at outputs, 53 ps optimistic at inputs) and 4 at hold (26 ps); causes in runs/closure.rst | `make boundary-agreement` |
| Flow against sign-off | within 10 ps | slow setup and hold equal at both levels; fast hold equal at the top [6 ps], 31 ps apart in the partition at one input port (runs/closure.rst) | `make timing-agreement` |
| Throughput | one block per 16 engine cycles | 16 | bench `back_to_back` |
| Replica latency | exactly 52 symbol periods | 52 (every replica) | bench `workload` |
| Sustained run | bit-exact, no writeback dropped or deferred | 1,108 blocks bit-exact; 70,976 rows due, 70,976 written on time, 0 deferred, 0 dropped | bench `workload` |
| Adaptation | coefficients converge | misalignment 1.0 to 0.027, error 19.3 to 0.85 | model test |
| Memory | at most 20 macros, no withdrawn shape | 16 `RM_IHPSG13_2P_64x32_c2`; none in either netlist | withdrawn-macro check, signoff macros |
| Cells | 17,000 a partition, 9,000 top | 1.1: 43,950 a partition and 17,614 top placed, spares included; 36,004 and 10,055 at synthesis, both in sign-off's count of the synthesized netlist | final stages; signoff `synth_cells` (runs/signoff.csv) |
| Outline | 4:1 at 52%, fixed at RTL freeze | die 4,875 x 1,232 um (6,007,217 um2, goal 5,894,033 to 6,010,000) | signoff goals |
| Utilisation | 52% at synthesis | 52.9% at synthesis, 63.7% with the trees; partition bands 61.5 to 64.6% | utilisation script |
| Channels | at most 30 um | 20.16 um | top floorplan |
| Port skew | 0.5 ns at functional port registers (1.2 ns in shift) | partition 0.461 ns; top 0.296 ns [0.306] in function, 0.568 ns [0.497] in shift | signoff clocks |
| Clock slew | 150 ps, typical corner | 1.1: every clock pin within the limit at both levels (partition passed after its clock-reach stage) | signoff clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 over at both levels; worst 277.5 fF partition, 288.6 fF top [284.5] | signoff electrical |
| Global and detailed route | no overflow, clean | overflow 0 and 0 router violations at both levels | route, ECO, sizing and port-hold stages |
| Antennas | kit rules; the stricter deck over 220 fails | 0 nets at both levels; stricter deck 1.1: partition none from 200 up, top 4 shapes at most 202.5 | signoff antenna, `make cx_pair_antenna_strict ceroxylon_antenna_strict` |
| Static IR drop | under 3% (1.5% + 1.4%) | partition VDD 0.880%, VSS 0.118%; top VDD 0.106%, VSS 0.098% [0.133%, 0.126%]; together VDD 0.986%, VSS 0.216% [1.013%, 0.244%] | signoff ir, `make ir-sum` |
| Power | workload of the sustained run | 1.1: partition 96.7 mW, top 408.4 mW, typical corner | signoff power |
| DRC and LVS | clean | clean at both levels | signoff drc, lvs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (two points excluded) | signoff coverage |
| Mutants | 85% of all, 70% of control | partition 26 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | signoff mutants |
| Scan | full scan, every chain shifts | 19 chains flush through both routed netlists, and fail on a cut link | scan-flush script |
| Spare cells | about 1.5% of cell area, clusters at most 150 um apart | 1.1: partition 66 clusters, 594 cells, 1.36%; top 77 clusters, 744 cells, 4.16% (its rows lie only in 4.9 mm strips); nearest cluster at most 128.5 and 140.0 um | scan stage figures, doc/integration.rst |
| Top ports against the top's Liberty | within 20 ps per mode | 1.1: func within 14 ps at setup and hold; shift fails at `rst_eng_n` (-0.915 ns) and 15 scan ports | `make port-agreement` |
| Pins and outline | release 1.0's at both levels | 1.1: signoff frozen 3 of 3 items at both levels | signoff frozen |
| Hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, memory map | built from main's layouts and read back (`make handoff`); doc/memory_map.rst | runs/handoff.rst |

## Status

Closed:

- specification, interface, review table, memory map and integration notes
  (doc/);
- RTL freeze at e371a59 and the outline that 52% gives;
- bench, coverage and mutants at both levels, the model's convergence test
  and the four-state check, all in CI;
- full scan at both levels and its flush through both routed netlists
  (release 1.0's layouts);
- release 1.0: `make signoff` from a clean checkout of 7e9133a reproduced
  every figure of 1.0, and `signoff run --release` passed at both levels
  (runs/release.rst).

Closed for 1.1 on main's layouts (b021083):

- spare cells at both levels (doc/integration.rst, section Spare cells
  and metal-only ECOs), listed with their places in handoff/;
- both levels' pins and outline placed from and held to release 1.0's
  (signoff frozen 3 of 3 at each level);
- the stricter antenna deck inside the partition flow and in `make
  signoff` at both levels (runs/antenna_strict.rst);
- sign-off of both levels on these layouts: SIGNOFF PASS, partition 29
  checks (`--record`), top 32 checks, with flat timing passing at both
  corners (setup +0.065 ns, hold +0.041 ns);
- the eight surviving mutants proved equivalent by `make mutant-proofs`,
  which fails on an undecided proof (runs/mutants.rst);
- GDS and SPEF writes that repeat to the byte;
- sign-off's fast-corner reference register in the partition's sizing and
  final stages, and the ECO's design-rule repair without the wire-length
  limit.

Open:

- `make boundary-agreement` fails at 302 partition pins at setup and 4 at
  hold. The causes are in the views' model of the partition's own pins:
  the clock pin's 0.199 pF lumped where flat timing sees it behind the
  wire's resistance (38 ps), and the output pins' capacitance (up to 33
  ps more at the receiver). The cure, a buffer at the clock pin and output
  buffers at their pins inside the partition, needs the partition placed
  again (runs/closure.rst). `make signoff` therefore fails;
- `make port-agreement` fails in shift at `rst_eng_n` and the scan ports,
  which run into the partitions' views; func passes;
- the fast-corner setup gaps between flow and sign-off were not looked at
  again, and the scan flush was not run on the 1.1 netlists;
- release 1.1 itself: a clean-checkout `make signoff`, `signoff run
  --release` at both levels and release notes.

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
final layout into `flow/LEVEL/pins_1.0.def`, which both floorplans place
their pins from and sign-off's frozen check compares every later layout
with. It was run on layouts whose pins and outline are release 1.0's, and
is not run again unless those change on purpose. `make mutant-proofs`
runs the surviving mutants' equivalence proofs, and `make spare-pictures`
draws each level's routed layout with its spare clusters marked.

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
