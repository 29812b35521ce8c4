# Sargasso-CEC: charging-effect correction engine

`cec_engine` corrects every shot of a variable-shaped-beam mask writer for the
charge that earlier shots left on the mask. It keeps a 96 x 96 grid of charge
cells in nine 512x64 SRAMs (two cells per word), decays the 3 x 3
neighbourhood of each shot through a programmable table, adds the shot's own
charge to the centre cell, and shifts the shot's X and Y by the offsets of two
programmable kernels. It is built in IHP SG13G2 for 115 MHz, with an
AXI4-Lite register port at 57.5 MHz, and takes one shot every two cycles
(57.5 Mshot/s), except on the runs that issue condition 6 holds (see the
specification's Issue section).

![Routed layout](runs/route.png)

## Releases

Each release is named by its commit. Only a SIGNOFF PASS verdict from the
`signoff` command, with no row in `signoff/pending`, counts as signed off.

| Release | Commit | Sign-off | Setup, hold | Clock skew at slow | Power | Runs |
|---|---|---|---|---|---|---|
| 1.0 | `b05e785` | SIGNOFF PASS from `make signoff` and with `--release`, both modes, every corner | +0.044 ns, +0.027 ns | 1.505 ns | 93.67 mW | `runs/18`, `runs/19` |
| 1.1 | `f6cd800` | SIGNOFF PASS with `--record` and with `--release` on the same build, both modes, every corner; own checks pass | +0.035 ns, +0.051 ns | 0.576 ns | 107.13 mW | `runs/24` |
| 1.2 | `e1e8358` | SIGNOFF PASS with `--record` and with `--release` on the same layout, both modes, every corner; own checks: `contacts` fails (2.110 cycles, latency 28, listed in `signoff/pending`), the other twelve pass, so `make signoff` fails | +0.020 ns, +0.050 ns | 0.547 ns | 102.51 mW | `runs/25`, `runs/26` |

## Status

The block is not signed off. Release 1.2 (`e1e8358`) gives SIGNOFF PASS in
both modes and every corner, with `--record` and with `--release` (`runs/26`,
figures in `runs/signoff.csv`), but
it misses the required shot rate and latency on one pattern. The own check
`make contacts` (the testbench run `contacts`), which `make signoff` runs
after the sign-off command, fails on it, and `signoff/pending` lists the miss
under the key `contacts`. A run
of shots centred in one bank, each on a cell other than the one before (a
contact array at a pitch of three cells), takes 2.110 cycles per shot and
reaches 28 cycles of latency, because issue condition 6 holds issue to give
that bank's expiry sweep an edge. An exact fix needs at least one bit per
word of state outside the SRAMs. The one tried in `runs/27` keeps the rate
on that pattern but adds 13.9% of cell area, 59.9% utilisation at the frozen
outline against the 52% target, so it stays out of the design until the
outline or the memories change.

Not judged on release 1.2:

- Dynamic IR drop is not judged by the sign-off run, which checks static
  drop only. The decap's droop figure in the specification is an estimate.
- DRC density is not checked, and metal fill is left to the chip. The SRAMs
  are black boxes in DRC and LVS.
- The reset races of the register port are simulated without delays.

The integration notes give the part of the axi_aclk cycle in which
`core_rst_n` must fall: no later than 7.0 ns after a rising edge. Every ECO
round is a stage of the flow that works on the routed database it is given,
so no script or patch is tied to one layout.

## Targets and measured results

The layout figures are those of release 1.2 (`runs/26`, commit `e1e8358`),
from `signoff run signoff/cec_engine.toml -j 8 --record` (SIGNOFF PASS) and
the project's own checks, and are extracted with the kit's pattern rules.
The testbench, coverage and mutant figures are from the same run. Release
1.1's figures are in `runs/24` and release 1.0's in `runs/18`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Shot interval, latency | 2.0 cycles sustained, at most 14 cycles | 2.000 and 12 cycles on the workload, one cell and a raster; 2.074 (the source's own rate) and 13 with late shots; not met on a contact array at a pitch of three cells (2.110 and 28, listed in `signoff/pending`); bit-exact in all 13 testbench runs | testbench runs `workload`, `backpressure` and `contacts` (own check `make contacts`) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 mutants (14 of 20 in control) | 100% of lines, 99.66% of branches, 29 of 30 (19 of 20) | `runs/26` (`e1e8358`) |
| core_clk setup | WNS >= 0 at slow, 1.08 V, 125 C | +0.020 ns (grid_shift to the router's issue register), +1.331 ns typical, +1.836 ns fast | `runs/26` (`e1e8358`) |
| Hold | WNS >= 0 in every corner and mode | +0.050 ns (fast, both modes); removal in shift +0.230 ns at fast | `runs/26` (`e1e8358`) |
| Port paths at slow | shot_in 2.785 ns inside, shot_out 3.9 ns and AXI4-Lite 7.0 ns outside | slack +0.420 ns on shot_in_valid, +1.388 ns on shot_out_*, +7.509 ns on s_axi_*; the timing models read the same within 0.001 ns at every corner | `runs/26` (`e1e8358`) |
| Port registers' clock | within 0.5 ns of the mean | all 681 core_clk port registers within 0.117 ns, the 63 AXI4-Lite ones within 0.010 ns | `runs/26` (`e1e8358`) |
| core_clk tree | skew 0.6 ns or less at slow, mean insertion at most 2.883 ns | 0.547 ns (2.387 to 2.934 ns), mean 2.570 ns; 0.380 ns at fast | `runs/26` (`e1e8358`) |
| Slew, capacitance, fanout | Liberty and SDC limits, clock slew 150 ps at typical | worst slew 0.739 ns (limit 0.75), clock slew 115.5 ps at typical, every clock buffer at fanout 8 or less, the rest met | `runs/26` (`e1e8358`) |
| Decoupling | 2.34 nF derived in the specification, of which 1.38 nF fits and is placed before the route | 1.352 nF after the repair stages (43,679 cells, 76.0% of the sites left by the logic) | `runs/26` (`e1e8358`) |
| Utilisation | 52% of the free core at the floorplan | 51.7% at the frozen outline, 67.7% routed (92,787 cells) | `runs/09` (`f7449ce`), `runs/26` (`e1e8358`) |
| Cells | about 32,000 (estimate) | 71,329 logic cells at synthesis | `runs/25` (`d900939`) |
| SRAMs | nine 512x64, none 1024x32 | nine 512x64, and no 1024x32 in the netlist, LEF list, GDS or views | `runs/26` (`e1e8358`) |
| Scan | eight balanced chains | 8 chains of 878 or 879 flip-flops (7,026), every bit back in simulation | `runs/26` (`e1e8358`) |
| Routing | no overflow, clean | 0 overflow, 0 markers and 0 antenna nets after the repair stages | `runs/26` (`e1e8358`) |
| DRC, LVS | clean | clean (862 rules); LVS clean | `runs/26` (`e1e8358`) |
| Static IR drop | 1.5% per rail (block share of 3%) | 0.32% on VSS, 0.12% on VDD | `runs/26` (`e1e8358`) |
| Power | reported | 102.51 mW on the workload (clock 34.69 mW, SRAMs 36.65 mW) | `runs/26` (`e1e8358`) |

## Tools

You need the OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog
and KLayout of the `chip` machine image, the IHP SG13G2 PDK under
`$PDK_ROOT/ihp-sg13g2`, the flow platform files under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `jq` and `tcllib` come
from Debian's packages. `make layer-rc` also needs Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `signoff run signoff/cec_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff` | the checks that continuous integration runs on the RTL (lock, design, testbench, coverage, mutants) |
| `make bench` | the twelve testbench runs of the sign-off bench and the run `contacts`, on the RTL with Verilator |
| `make ci-flow`, `make check-floorplan` | the flow through placement with its checks |
| `make views` | every stage to the hand-off views in `build/flow/views/` |
| `make contacts` | the testbench run `contacts` alone, the own check that fails while the contact-array miss stands |
| `make signoff` | the views, `signoff run --record`, then the own checks (`contacts` and the checks of the final netlist, layout and views); it fails while any of them fails |
| `bash .ci/run` | the whole continuous-integration run |

The project keeps no stimulus files. The testbench `cec_engine_tb` (in `tb/`)
generates the traffic of each run as it runs, from the run's name and seed
(`+test=random +seed=2`, for example), and `tests/run_bench.sh` and
`design.json` list the runs. The scan shift and four-state testbenches (in
`tests/`) make their own patterns.

Build times vary from machine to machine and with the flow. In `runs/19`,
`make signoff` of release 1.0 from an empty build folder took 3 h 1 min, 2 h
16 min of it to the views, and that record gives each stage's time. Another
machine of the same kind took 6 h 3 min for the same rebuild. With the decap
cells of the current flow the detailed route and the ECO rounds took 4 h 19
min together (`runs/22`). In `runs/25`, on a new machine, the flow took 58
min from an empty build folder to the global route, 71 min for the detailed
route and 2 h 39 min from there to the views; the skew and shift stages of
`runs/26` add about 1 h 15 min, and the sign-off run about 1 h 15 min more.
