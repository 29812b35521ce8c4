# Sargasso-CEC: charging-effect correction engine

`cec_engine` corrects every shot of a variable-shaped-beam mask writer for the
charge that earlier shots left on the mask. It keeps a 96 x 96 grid of charge
cells in nine 512x64 SRAMs (two cells per word), decays the 3 x 3
neighbourhood of each shot through a programmable table, adds the shot's own
charge to the centre cell, and shifts the shot's X and Y by the offsets of two
programmable kernels. It takes one shot every two cycles at 115 MHz (57.5
Mshot/s) in IHP SG13G2, with an AXI4-Lite register port at 57.5 MHz.

![Routed layout](runs/route.png)

## Releases

Each release is named by its commit. Only a SIGNOFF PASS verdict from the
`signoff` command counts as signed off.

| Release | Commit | Sign-off | Runs |
|---|---|---|---|
| 1.0 | `b05e785` | SIGNOFF PASS from `make signoff` and with `--release`, both modes, every corner | `runs/18`, `runs/19` |

## Status

Release 1.0 is the signed-off release. Nothing was open at it, and the
project's own checks (scan shift, four-state reset, memory shapes, path
margins, views read-back) passed. DRC density is not checked, and metal fill
is left to the chip. The SRAMs are black boxes in DRC and LVS.

The flow on main after release 1.0 gives SIGNOFF PASS (`runs/23`: setup
+0.034 ns, hold +0.050 ns, 107.62 mW), but it is not released, because one
of the project's own checks fails. `runs/signoff.csv` holds that run's
figures. The flow changes the layout in four ways (`runs/20`, `runs/22`, `runs/23`):

- The clock tree is balanced by the builder itself and early leaves are
  delayed. A clock-slew stage on the routed database then buffers the kernel
  lanes' clock gates and repeats the router's long gated leaves, so that
  every clock pin is within 115 ps at typical (150 ps allowed). Those
  repeaters clock some router registers late: extracted, the core_clk
  registers spread over 0.868 ns at slow (mean 2.594 ns), against 1.505 ns
  (mean 2.883 ns) at release 1.0, and `make measure` fails its 0.6 ns bound.
  This is listed in `signoff/pending`.
- 1.38 nF of decap cells is placed before the detailed route (1.356 nF
  after the ECO, 75% of the sites that the logic leaves).
- Global-route repair aims 0.2 ns above zero. It reached -0.277 ns, and
  the routed extraction read -1.030 ns before the ECO, so the four ECO rounds
  still do most of the closing (setup +0.034 ns after them).
- The timing models hold the derate, count their constraints from the clock
  ports and carry the block's own arrival at each input's loads. `make
  views-readback` reads every port group within 0.001 ns of the block at
  slow, typical and fast.

Dynamic IR drop is not judged by the sign-off run, which checks static drop
only. The decap's droop figure in the specification is an estimate.

## Targets and measured results

The figures are those of release 1.0. Layout figures are extracted with the
kit's pattern rules. Commit `b9190a0` differs from `b05e785` only in this
file and `runs/`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Shot interval, latency | 2.0 cycles sustained, at most 14 cycles | 2.000 and 12 cycles, bit-exact in all 12 testbench runs | `runs/18` (`b05e785`) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 mutants (14 of 20 in control) | 99.66% of lines, 99.28% of branches, 28 of 30 (19 of 20) | sign-off checks in CI (`153a416`) |
| core_clk setup | WNS >= 0 at slow, 1.08 V, 125 C | +0.044 ns (table round trip), +1.264 ns typical, +1.797 ns fast | `runs/18` (`b05e785`) |
| Hold | WNS >= 0 in every corner and mode | +0.027 ns (shift, fast) | `runs/18` (`b05e785`) |
| Port paths at slow | shot_in 2.785 ns inside, shot_out 3.9 ns and AXI4-Lite 7.0 ns outside | slack +0.262 ns on shot_in_data, +1.245 ns on shot_out_*, +6.647 ns on s_axi_* | `runs/18` (`b05e785`) |
| Port registers' clock | within 0.5 ns of the mean | all 681 within | `runs/18` (`b05e785`) |
| Slew, capacitance, fanout | Liberty and SDC limits, clock slew 150 ps at typical | worst slew 0.741 ns (limit 0.75), the rest met | `runs/18` (`b05e785`) |
| Utilisation | 52% of the free core at the floorplan | 51.7% at the frozen outline, 65.4% routed (92,156 cells) | `runs/09` (`f7449ce`), `runs/18` (`b05e785`) |
| Cells | about 32,000 (estimate) | 70,464 logic cells at synthesis | `runs/15` (`e7f6ca8`) |
| SRAMs | nine 512x64, none 1024x32 | nine 512x64, and no 1024x32 in the netlist, LEF list, GDS or views | `runs/18` (`b05e785`) |
| Scan | eight balanced chains | 8 chains of 875 flip-flops, every bit back in simulation | `runs/18` (`b05e785`) |
| Routing | no overflow, clean | 0 overflow, 0 markers and 0 antenna nets after the ECO | `runs/19` (`b9190a0`) |
| DRC, LVS | clean | clean | `runs/18` (`b05e785`) |
| Static IR drop | 1.5% per rail (block share of 3%) | 0.22% on VDD, 0.14% on VSS | `runs/18` (`b05e785`) |
| Power | reported | 93.67 mW on the workload | `runs/18` (`b05e785`) |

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
| `make bench` | the twelve testbench runs on the RTL, with Verilator |
| `make ci-flow`, `make check-floorplan` | the flow through placement with its checks |
| `make views` | every stage to the hand-off views in `build/flow/views/` |
| `make signoff` | the views, the own checks, then `signoff run` |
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
min together (`runs/22`), and the clock-slew stage and a fourth ECO round
another 86 min (`runs/23`).
