# Sargasso-CEC: charging-effect correction engine

`cec_engine` corrects every shot of a variable-shaped-beam mask writer for the
charge that earlier shots left on the mask. It keeps a 96 x 96 grid of charge
cells in nine 512x64 SRAMs (two cells per word), decays the 3 x 3
neighbourhood of each shot through a programmable table, adds the shot's own
charge to the centre cell, and shifts the shot's X and Y by the offsets of two
programmable kernels. It takes one shot every two cycles at 115 MHz (57.5
Mshot/s) in IHP SG13G2, with an AXI4-Lite register port at 57.5 MHz.

![Placed layout](runs/place.png)

The block is **not signed off**. The RTL is frozen at commit "Hold the
register request in the core domain" (see below). With each bank fenced along
its SRAM and bank 8 on the north edge, global routing converges with no
overflow (`runs/09`). The detailed route, capped at nine iterations, leaves 897
violations and then 74 nets with antenna violations; with less of Metal2
reserved at global route (now the flow's setting) it left 636 and 35
(`runs/10`). The route stage takes over three hours, and no run has yet
reached a routed database, GDS or whole sign-off run within a session.
`make signoff` runs every stage to the views, the project's own checks and the
whole sign-off run in both modes. Every open item is listed in
`signoff/pending`. Function, coverage and mutants, the flow through placement
and the early constraint checks run in CI.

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
| core_clk setup at slow, 1.08 V, 125 C | 8.695 ns, WNS >= 0 | -0.074 ns placed, -0.191 ns after the clock tree, -0.508 ns after global-route repair (estimated parasitics) | `runs/09` |
| Hold at fast | WNS >= 0 | +0.080 ns after the clock tree, -0.004 ns after global-route repair | `runs/09` |
| Shot input paths | 2.785 ns | slack +0.337 ns placed | `runs/09` |
| Starting utilisation | 52% of the free core | 51.7% (floorplan), 51.5% (floorplan check) | `runs/09` |
| Die | 3:2 rectangle | 2404.08 x 1602.72 um | `runs/09` floorplan |
| SRAMs | nine 512x64, none 1024x32 | nine RM_IHPSG13_1P_512x64_c2_bm_bist, nothing names 1024x32 | `make check-floorplan` in CI; `make memories` on the GDS |
| Scan | eight balanced chains | 8 chains of 875 flops; shift simulation passes on the global-routed netlist | `runs/09` |
| Global routing | no overflow | 0 overflowed gcell edges | `runs/09` |
| Detailed routing, DRC, LVS, antennas | clean | 897 router violations after 9 iterations and 74 antenna nets (flow); 636 and 35 with Metal2 at 0.45 (scratch); no database written yet | `runs/10` |
| Static IR drop | 1.5% per rail (block share of 3%) | not measured | no routed database yet |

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
Debian's packages (`.ci/run` installs them).

## Use

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run (`tests/run_bench.sh`) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make ci-flow` | the flow through placement with its constraint, macro and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make groute`, `make route`, `make views` | the later stages |
| `make signoff` | every stage to the hand-off views, the own checks, then `signoff run` |
| `bash .ci/run` | the continuous-integration run |

Each stage keeps a stamp of the content of its inputs, so `make` redoes only
the stages whose inputs changed. Link `build/` to a cache folder of your own
if you want results to survive a fresh checkout.
