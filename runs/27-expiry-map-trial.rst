Expiry map trial
================

Issue condition 6 holds issue when a bank has been busy for 30 edges in a
row, so that its expiry sweep gets an edge. A run of shots at the 2-cycle
interval centred in one bank, each on a cell other than the one before (a
contact array at a pitch of three cells), reads that bank at every other
edge and writes it at the edges between, and the testbench run ``contacts``
measures 2.110 cycles per shot and 28 cycles of latency on it. This run tried
a design that drops condition 6 and keeps the results exact without the
sweep in such a bank. It was taken through synthesis and the floorplan only.

Cause and what a fix needs
--------------------------

While such a run lasts, its bank has no free edge, and the run can last as
long as the pattern does. The words that the run leaves alone can then be
neither read nor written. Once their stamps alias, a word left alone holds
the same bits as one the run has just written, so the engine can only tell
the two apart from state kept outside the SRAMs, at least one bit per word of
that bank (512 bits). The nine single-port 512x64 SRAMs carry no spare
bandwidth for the sweep, because every shot reads every bank.

The trial
---------

The patch ``runs/27-expiry-map.patch`` applies with ``git apply`` to commit
``fbb7947`` ("Hold the contact array to the required rate and list its
miss") and changes the RTL, the specification and the testbench:

- Stamps count 64-tick steps, so the 12 stamp bits cover 4,096 steps, and
  the table index stops at 63.
- Issue condition 6 is gone. A bank whose busy run reaches 31 edges owns an
  expiry map of two bits per word (this frame and the one before, frames
  ending at each wrap of the tick). A word of the owner that no centre write
  has renewed for a whole frame reads as zero and is cleared by the sweep.
- A centre write also clears the other cell of its word when that cell has
  expired, unless a shot two to four edges ahead has it as its centre, so
  that a renewed word holds no old cell.
- The owner lets the map go after a pass of its sweep with at most one frame
  end inside it. The specification derives that every prescaler value then
  keeps every cell that is read below 1,203 steps of age, against 4,096.

Results
-------

The trial's flow (``make views``, eight threads) was stopped in placement, so
its figures are those of synthesis and the floorplan, beside the same stages
of release 1.2's build. The map alone, synthesised by itself with ABC at the
core clock period, took 103,790 um2, 52,810 of it in 1,078 flip-flops.

================================  ==============  ==============
Figure                            Release 1.2     Trial
================================  ==============  ==============
logic cells (without buffers)     71,329          80,357
flip-flops                        7,026           8,311
cell area without buffers (um2)   965,780         1,095,279
cell area with scan flip-flops    1,080,658       1,231,112
bank fence                        27 rows         29 rows
utilisation of the free core      52.6%           59.9%
================================  ==============  ==============

::

    cell area with scan flops (A)         1231112 um2
    die, frozen outline                   2404.08 x 1602.72 um
    core height derived at the target     1648.08 um
    utilisation of the free core             59.9 %

The floorplan check holds the utilisation to 52% within 2 points. The free
core of the frozen outline is 2,054,128 um2, so it leaves 28,571 um2 of cell
area over release 1.2, and the map's
1,024 scan flip-flops alone take 70,602 um2. Prefix adders of the Sklansky
and Han-Carlson kinds in place of Kogge-Stone saved 17,395 and 3,736 um2 of
the trial's cell area, far too little.

The trial's testbench (``tests/run_bench.sh`` with the patch) passed all
fourteen runs. ``contacts`` ran at 2.000 cycles per shot with a latency of
12 cycles, and a new long run kept one bank busy for 131,139 shots over 4,098
steps at ``TICK_PRESCALE`` 0 with charged cells of that bank left alone, then
hit them at an aliased index, bit-exact with the model:

::

    FIGURE expiry_map_run_shots 131139
    FIGURE expiry_map_run_steps 4098
    FIGURE expiry_map_interval_cycles 2.000
    FIGURE expiry_map_latency_cycles 12

The new tests fail on a map that never marks a word dead, on a claim that
clears the map, on a partner clear that is never done and on one that
ignores a shot ahead on the partner. A sweep write that keeps its partner
half changes no result and is seen only by the SRAM write probe of ``make
bench``. The twelve sign-off runs took 32.0 s together under load, the long
run 16.1 s of it. The trial's specification leaves two points open: that a
bank may claim at any edge of its long run once the map is free (the bound
needs this reading, and the RTL follows it), and whether a sweep write still
pending counts for a partner's index at a shot's read.

Decision
--------

The trial does not go into the design. An exact fix of this pattern needs a
larger outline or memory with bandwidth to spare (a second port or more
banks), which the frozen outline and the nine 512x64 SRAMs of the
requirements rule out, so the miss stays in ``signoff/pending``. Placement,
timing and power of the trial were not run.
