# Sargasso-CEC: charging-effect correction engine

`cec_engine` corrects every shot of a variable-shaped-beam mask writer for the
charge that earlier shots left on the mask. It keeps a 96 x 96 grid of charge
cells in nine 512x64 SRAMs (two cells per word), decays the 3 x 3
neighbourhood of each shot through a programmable table, adds the shot's own
charge to the centre cell, and shifts the shot's X and Y by the offsets of two
programmable kernels. It takes one shot every two cycles at 115 MHz (57.5
Mshot/s) in IHP SG13G2, with an AXI4-Lite register port at 57.5 MHz.

![Routed layout](runs/route.png)

The block is **not signed off**. The RTL is frozen at commit "Hold the
register request in the core domain" (see below). `make signoff` rebuilt the
block from a clean checkout of commit "Pin make signoff to eight cores and
record its figures in runs/signoff.csv" to the routed database and GDS,
repeating the earlier build's figures stage for stage, then the views, the
project's own checks and the whole sign-off run in both modes, whose
verdict and figures equal those of `runs/12` (`runs/13`). The
sign-off run on that layout fails (`runs/12`, figures in
`runs/signoff.csv`): the detailed route, capped at nine iterations, leaves
636 router markers, 538 of them in one window of the spine, and 35 antenna
nets; setup misses by 1.795 ns at the slow corner and hold by up to 0.086
ns; 4,396 pins break the slew limit at the slow corner, the worst on the
`test_mode` net; 50 clock pins break the clock slew limit; and the kit's DRC
deck finds 128 markers. Since that run the flow fits its layer RC to the
extraction for each corner, frees `test_mode` for repair, buffers every
`scan_in` port, splits long clock leaves and keeps small gated clock trees
on the default routing rule (`runs/14`). A routed trial with the fitted RC,
the `test_mode` repair and the split leaves came out at -0.669 ns of setup
and -0.027 ns of hold on the extraction, 26 pins over the slew limit at
slow, and 783 router markers (`runs/14`); no sign-off run has been made on the flow with all of the
changes. Function, coverage, mutants, gate-level simulation,
equivalence, structure, crossings, power, IR drop and the constraint checks
pass on the routed layout. Every open item is listed in `signoff/pending`.
Function, coverage and mutants, the flow through placement and the early
constraint checks run in CI.

## RTL freeze

The RTL is frozen at commit "Hold the register request in the core domain"
(`rtl/` unchanged since). The frozen die is 2404.08 x 1602.72 um (3:2), derived
from 52% of the free core at the floorplan. After the freeze an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Shot interval, sustained | 2.0 cycles | 2.000 cycles | testbench `workload`, sign-off bench check at commit "Hold the register request in the core domain" |
| Latency, shot in to shot out | at most 14 cycles | 12 cycles | same run |
| Bit-exact to the reference model | every record | every record of 12 runs | same check |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.28% of branches, no exclusion | sign-off coverage check, same commit (in CI) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; why the three survivors change no port is in `doc/verification.rst` | sign-off mutant check, same commit (in CI) |
| core_clk setup at slow, 1.08 V, 125 C | 8.695 ns, WNS >= 0 | -0.431 ns after global-route repair (estimated parasitics); -1.795 ns routed, 308 of 15,497 endpoints (sign-off run); -0.669 ns routed and extracted on the trial of the fitted layer RC (no sign-off run) | `runs/12`, `runs/14` |
| Hold, every corner | WNS >= 0 | -0.086 ns slow, -0.031 ns typical, -0.065 ns fast routed; removal in shift mode -0.040 ns fast (sign-off run) | `runs/12` |
| Shot input paths | 2.785 ns | slack +0.337 ns placed | `runs/09` |
| Slew and capacitance | Liberty and SDC limits | 4,396 pins over the 0.75 ns slew limit at slow, 20 at fast; worst 6.3 ns on the `test_mode` net (sign-off run) | `runs/12` |
| Clock skew and insertion, core_clk | measured (no numeric target) | 0.818 ns skew, 3.524 ns insertion at slow; 0.436 and 1.496 ns at fast (extracted, `make measure`) | `runs/12` |
| Starting utilisation | 52% of the free core | 51.7% (floorplan), 51.5% (floorplan check); 64.3% routed | `runs/09`, `runs/12` |
| Die | 3:2 rectangle | 2404.08 x 1602.72 um | `runs/09` floorplan |
| SRAMs | nine 512x64, none 1024x32 | nine RM_IHPSG13_1P_512x64_c2_bm_bist, nothing names 1024x32 in the final netlist, LEF list or GDS | `make check-floorplan` in CI; `make memories` on the GDS (`runs/12`) |
| Scan | eight balanced chains | 8 chains of 875 flops; shift simulation passes on the final netlist | `runs/12` |
| Global routing | no overflow | 0 overflowed gcell edges | `runs/12` |
| Detailed routing | clean | 636 router markers after 9 iterations; sign-off: 426 rule markers (400 in the spine) and 83 shorts | `runs/12` |
| Antennas | clean | 35 nets (sign-off run) | `runs/12` |
| DRC, LVS | clean | DRC: 128 markers (Metal2 and Metal3 spacing, Metal2 width); LVS: 35 shorts | `runs/12` |
| Static IR drop | 1.5% per rail (block share of 3%) | 0.216% (2.59 mV), static, at the workload's power (sign-off run) | `runs/12` |
| Power | reported | 97.44 mW on the bench workload, 39.74 mW of it in the SRAMs, 25.87 mW in the clock (sign-off run) | `runs/12` |

Runs are recorded in `runs/`, which holds the table of runs and a short record
of each run that decided something.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (with floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | testbench runner, scan and four-state test benches, `cases/` for generated stimulus |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules of the back end |
| `scripts/` | the project's own checks (floorplan targets, scan shift, four-state reset, memory shapes, layout figures) |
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
| `make eco` | a timing and antenna ECO on the final database; on the routed layout of `runs/12` its incremental global route of 1,905 stripped nets did not end in 49 minutes, while a hold-only round (115 buffers, 230 nets) routed globally at once (`runs/14`) |
| `make layer-rc` | refits `flow/layer_rc.tcl`, the flow's layer RC for each corner, to the extraction of the routed layout (run by hand; its result is committed) |
| `make signoff` | every stage to the hand-off views, the own checks, then `signoff run` |
| `bash .ci/run` | the continuous-integration run |

Each stage keeps a stamp of the content of its inputs, so `make` redoes only
the stages whose inputs changed. Link `build/` to a cache folder of your own
if you want results to survive a fresh checkout.
