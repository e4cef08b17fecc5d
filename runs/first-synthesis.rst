First synthesis and the implied depth
=====================================

Run: ORFS synthesis at the WC corner (flow/config.mk settings: RVT and LVT, empty adder map,
SYNTH_ARGS -noabc), on the RTL of commit e96be04, once with IMPLIED_DEPTH 8 and once with 6. Two
further runs at depth 8 replaced -noabc with ABC, in area and in delay mode, to see whether the
mapping explains the count.

Cells by unit, from the synthesis statistics (synth_stat.txt):

================== =========== =========== =================
Unit               Depth 8     Depth 6     Flops at depth 6
================== =========== =========== =================
tas_window         37,933      38,168      5,809
tas_grid           30,622      23,206      1,537
tas_rebuild        29,003      28,113      5,712
tas_merger         13,866      11,457      577
tas_emitter        12,068      10,770      1,239
tas_ingress        10,768      10,768      1,289
tas_regs           6,616       6,691       744
tas_ahb            190         190         86
Total              141,104     129,401     16,993
Area (um2)         31,900      30,400
================== =========== =========== =================

The area includes the ten SRAMs (15,174 um2). ABC in area mode gave 138,050 cells and in delay
mode 141,978 at depth 8, so the count is not a mapping effect.

The planned size was about 50,000 instances with 12,300 flops. The block holds 17,000 flops, most
of them in state the specification requires: 4,032 bitmap bits, 94 bases, the rebuild's row
registers (two 256-bit rows for each of four ladders) and the sequence numbers kept per task and
per book. Depth 6 comes nearest the plan, so IMPLIED_DEPTH is set to 6. The count is still 2.6
times the estimate. It stays under the sign-off ceiling of 150,000 synthesized cells (1.5 times
the locked 100,000), and nothing was padded or cut to move it.

What was not done: no run tried hierarchical versus flat synthesis for the count, and no unit was
restructured for area.
