# Sargasso-CEC: charging-effect correction engine

`cec_engine` corrects every shot of a variable-shaped-beam mask writer for the
charge that earlier shots left on the mask. It keeps a 96 x 96 grid of charge
cells in nine 512x64 SRAMs (two cells per word), decays the 3 x 3
neighbourhood of each shot through a programmable table, adds the shot's own
charge to the centre cell, and shifts the shot's X and Y by the offsets of two
programmable kernels. It takes one shot every two cycles at 115 MHz (57.5
Mshot/s) in IHP SG13G2, with an AXI4-Lite register port at 57.5 MHz.

![Routed layout](runs/route.png)

**Release 1.0** is commit "Remove the pending rows: the ECO layout passes
slack, clocks and electrical in the sign-off run" (`b05e785`, tag `v1.0`).
`signoff`, the project's sign-off tool, gave **SIGNOFF PASS** for
`cec_engine` in both modes (`func`, `shift`) at the slow, typical and fast
corners on its layout: once from `make signoff`, and once with the release
bars (`signoff run signoff/cec_engine.toml --release`). That layout was
first built in a build folder kept from `runs/16` and `runs/17` (`runs/18`);
`make signoff` from an empty build folder then rebuilt every stage from the
committed files in 3 h 1 min and again gave SIGNOFF PASS, with every
sign-off figure, the layout picture, the path margins and the views
read-back unchanged, and the release run on that rebuild passed as well
(`runs/19`, on a commit that differs from release 1.0 only in this README
and `runs/`). The project's own checks (scan shift, four-state
reset, memory shapes, path margins, views read-back) pass and fail on their
bad inputs. Nothing is open: `signoff/pending` is gone.

What closed it (`runs/15` to `runs/18`): a decay table with one clock gate,
so that the spine routes without markers; a clock tree that halves every
clock net of more than eight loads and splits far leaves; and an ECO on the
routed database in three rounds, each on the extraction of the round before,
which repairs setup by sizing, reads the extraction again after each setup pass, delays
the clock of port registers clocked too early, splits the few nets whose
slew no larger driver mends, and keeps the wires of nets that only meet a
resized cell. Function, coverage, mutants, the flow through placement and
the early constraint checks run in CI.

## RTL freeze

The RTL was frozen at commit "Hold the register request in the core domain".
One change since has a report behind it, named in its commit: "Give the
decay table one clock gate, with a write enable on each entry" (`runs/15`).
The frozen die is 2404.08 x 1602.72 um (3:2), derived from 52% of the free
core at the floorplan; the floorplan keeps that outline (52.1% of the free
core with the table change). After the freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and measured results

Figures at release 1.0 are from the sign-off run and the own checks of
`runs/18` on the layout of release 1.0, routed and extracted with the kit's
pattern rules (capacitance times 1.12 at slow and 0.88 at fast).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Shot interval, sustained | 2.0 cycles | 2.000 cycles | testbench `workload`, sign-off bench check at commit "Hold the register request in the core domain", again in the sign-off run of release 1.0 |
| Latency, shot in to shot out | at most 14 cycles | 12 cycles | same runs |
| Bit-exact to the reference model | every record | every record of 12 runs | same checks |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.28% of branches, no exclusion | sign-off coverage check (in CI) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; why the three survivors change no port is in `doc/verification.rst` | sign-off mutant check (in CI) |
| core_clk setup at slow, 1.08 V, 125 C | 8.695 ns, WNS >= 0 | +0.044 ns (table round trip, bank 5); +1.264 ns typical, +1.797 ns fast; routed before the ECO -0.896 ns; -1.795 ns in the sign-off run of `runs/12` | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Hold, every corner and mode | WNS >= 0 | func +0.066 ns slow, +0.084 ns typical, +0.052 ns fast; shift +0.066, +0.084, +0.027 ns | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Port paths | shot_in 2.785 ns inside, shot_out 3.9 ns and AXI4-Lite 7.0 ns outside | slack at slow: shot_in_valid/shot_in_data +0.262 ns, shot_in_ready +1.330 ns, shot_out_* +1.245 ns, s_axi_* +6.647 ns; every port hold +0.081 ns at fast | `make path-margins`, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Port registers' clock arrival | within 0.5 ns of the clock's mean (with macros) | all 681 within; the three earliest 0.32 ns before the mean at slow, after two ECO clock buffers each | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Slew, capacitance and fanout | Liberty and SDC limits | worst slew 0.741 ns at slow (limit 0.75); no capacitance or fanout violation | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Clock slew | 150 ps at typical | met on every clock pin | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Clock insertion and skew | measured (no numeric target) | core_clk 2.883 ns mean, 2.199 to 3.704 ns at slow; 1.232 ns, 0.917 to 1.544 ns at fast; axi_aclk 3.018 ns (3.006 to 3.237) at slow, 1.308 ns (1.296 to 1.390) at fast (extracted, `make measure`) | commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Utilisation | 52% of the free core at the floorplan | 52.1% at the frozen outline (`runs/15`); 65.4% of the free core routed, 92,156 cells (`make measure`) | `runs/15`; commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Cells at synthesis | about 32,000 (the specification's estimate) | 70,464 logic cells and 956,621 um2 without the 49,557 buffers that ABC adds and the floorplan removes (69,223 at the RTL freeze) | synthesis log, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| SRAMs | nine 512x64, none 1024x32 | nine RM_IHPSG13_1P_512x64_c2_bm_bist; nothing names 1024x32 in the final netlist, LEF list, GDS or any of the 17 view files, and the check fails on a netlist with one 1024x32 | `make check-floorplan` in CI; `make memories`, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Scan | eight balanced chains | 8 chains of 875 flops, lockup latches in chains 1 and 6; the shift simulation of the final netlist gets every bit back, and fails on a netlist with two links swapped (591 misses) | `make scan-sim`, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Global routing | no overflow | 0 overflowed gcell edges; setup -0.133 ns, hold +0.140/+0.070 ns on estimates | `runs/16`, same flow up to the route |
| Detailed routing | clean | router: 30 markers after 9 iterations, 0 after the ECO; sign-off routing check: 0 | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Antennas | clean | 0 nets (38 after the route, repaired in the ECO) | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| DRC, LVS | clean | DRC 0 (density not checked by the run); LVS clean, SRAMs as black boxes | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Static IR drop | 1.5% per rail (block share of 3%) | 0.22% (2.68 mV) on VDD, 0.14% (1.74 mV) on VSS, static, at the workload's power | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |
| Power | reported | 93.67 mW on the bench workload, 39.74 mW of it in the SRAMs, 21.86 mW in the clock tree and gates | sign-off run, commit "Remove the pending rows: the ECO layout passes slack, clocks and electrical in the sign-off run" (release 1.0, `runs/18`) |

Runs are recorded in `runs/`, which holds the table of runs and a short record
of each run that decided something.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (with floorplan and clocking), interface, design review, verification, the rebank note, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | testbench runner, scan and four-state test benches, `cases/` for generated stimulus |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules of the back end |
| `scripts/` | the project's own checks (floorplan targets, scan shift, four-state reset, memory shapes, layout figures), the layer RC fit and the window report (`window_report.py`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |

## Tools

You need the OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog
and KLayout that the `chip` machine image provides, the IHP SG13G2 PDK under
`$PDK_ROOT/ihp-sg13g2`, the flow platform files under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `jq` and `tcllib` come from
Debian's packages (`.ci/run` installs them). `make layer-rc` also needs Python 3
with numpy.

## Use

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run (`tests/run_bench.sh`) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make ci-flow` | the flow through placement with its constraint, macro and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make groute`, `make route`, `make final`, `make gds`, `make views` | the later stages, to the hand-off views in `build/flow/views/` |
| `make eco`, `make eco2`, `make eco3` | the timing and antenna ECO on the routed database, in three rounds, each on the extraction of the round before (`make final` reads the third): sizing for setup and slew, clock buffers at port registers clocked too early, a buffer on each net whose slew no larger driver mends, hold buffers |
| `make path-margins` | the worst slack of each path class of `doc/rebank.rst`, one mode and corner a session, on the final database |
| `make views-readback` | reads the abstract and each corner's Liberty around the block, as integration would, and times the port groups |
| `make layer-rc` | refits `flow/layer_rc.tcl`, the flow's layer RC for each corner, to the extraction of the routed layout (run by hand; its result is committed) |
| `make signoff` | every stage to the hand-off views, the own checks, then `signoff run` |
| `bash .ci/run` | the continuous-integration run |

Each stage keeps a stamp of the content of its inputs, so `make` redoes only
the stages whose inputs changed. Link `build/` to a cache folder of your own
if you want results to survive a fresh checkout.
