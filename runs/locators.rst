Locator count against the slice's cell count
============================================

The slice's size is set by ``LOCATORS``. We synthesized the slice with
``flow/synth.tcl`` (Yosys, SS libraries, LVT, RVT and SLVT, mapped for
840 ps) at four settings, with the RTL of commit f045694 and only the
parameter's default changed. The counts include the six macros and exclude
scan, which is added after synthesis.

========= ====== ================== ==================
LOCATORS  cells  area (um2)         change per entry
========= ====== ================== ==================
4         15,570 5,651.9
8         18,565 6,035.8            749 cells
12        21,530 6,431.2            741 cells
16        24,580 6,820.8            763 cells
========= ====== ================== ==================

Each entry costs about 750 cells (79 flops, the masked 64-bit compare and
its share of the longest-match tree). The plan's 24,000 cells are nearest
at 16 entries (24,580, 2.4% over), so ``LOCATORS`` defaults to 16. At the
planned 8 entries the slice would be 23% under its estimate. The counts at
4, 12 and 16 come from runs in a scratch folder, and the count at 8 from the
flow's own synthesis of that commit.
