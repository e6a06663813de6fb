r18 and r19: counters off the worst path, hold margin for sign-off
===================================================================

Run r17 put the three worst setup paths of the block in the APB event counters: +31.3 ps at SS from
``raw_lines[0]`` to ``raw_lines[30]``, then ``dropped`` (+32.6 ps) and ``lines`` (+34.7 ps), ahead
of every data path that the floorplan was built around. Synthesis built each 32-bit increment for
area, as a chain of about 20 gates (OR, NOR, AND and NAND, 740 ps from the flop's QN to the next
flop's D), because it had slack at synthesis; the reset and clear come in at the last two gates
only. The cause is the length of the carry chain, so the fix is in the RTL's structure (commit
97e3e76): each counter is now a ``dcmp_counter``, whose low byte counts alone and whose upper 24
bits step with the event that wraps it, from a register that holds "the low byte is all ones". The
count is exact in every cycle, so nothing that software reads changes ("dcmp: read-path dictionary
word decompressor", section "Event counters"). All 12 bench runs passed on the new RTL.

Both layouts ran the whole flow from synthesis to GDS with 8 threads. Figures are from
``signoff run signoff/dcmp.toml --only timing`` on each layout, in functional mode; the stage table
is printed by ``flow/scripts/stage_paths.py`` from the command's per-endpoint tables.

``stage_paths.py`` has since been merged into ``flow/scripts/failing_groups.py``, as its
``--stages`` mode.

- r18 (commit 97e3e76): the counter RTL, every other setting as in r16. Synthesis gave 16,775
  cells (16,871 before). Setup +38.3 ps at SS, hold +5.6 ps at FF.
- r19 (commit eb9f835): as r18 with the hold margin of every repair raised from 10 to
  16 ps. In r18 the flow met hold at FF by 11.3 ps at worst, but sign-off found 5.6 ps on the
  pass-through inputs. The flow times SS and FF in one session and sign-off each corner in a
  session of its own; why the two differ on these paths was not analysed, and the margin covers
  the difference rather than removing its cause. The placement is the same as r18's
  (identical DEF), and only the clock-tree, route and ECO stages ran again. Setup +42.2 ps at SS,
  hold +14.7 ps at FF, with about 700 more buffers (12,573 buffers and inverters against 11,845).

Counter paths
-------------

Setup at SS, worst counter paths (ps):

::

    r17  +31.3  u_apb.u_regs.raw_lines[0]       -> raw_lines[30]
    r17  +32.6  u_apb.u_regs.dropped[0]         -> dropped[31]
    r17  +34.7  u_apb.u_regs.lines[1]           -> lines[31]
    r19 +107.1  u_apb.u_regs.u_dropped.high[1]  -> u_dropped.high[23]
    r19 +121.6  u_apb.u_regs.u_dict_words.high[0] -> u_dict_words.high[23]
    r19 +123.0  u_apb.u_regs.u_poisoned.high[0] -> u_poisoned.high[23]

The counters gained 76 ps and are no longer among the block's worst paths; the worst setup path is
now the header's prefix sum, a data path.

Worst path of each stage
------------------------

Setup at SS and hold at FF, functional mode (ps). An endpoint counts in the stage that its own
worst path belongs to; for hold, no endpoint's worst hold path starts at a dictionary macro.

==================  =======  =======  =======  ========  ========  ========
Stage               r17 su   r18 su   r19 su   r17 hold  r18 hold  r19 hold
==================  =======  =======  =======  ========  ========  ========
fill buffer         +57.4    +57.8    +61.3    +12.9     +11.7     +17.6
header              +36.0    +38.3    +42.2    +16.4     +15.9     +18.0
extractor to macro  +66.6    +47.1    +63.6    +13.9     +14.0     +16.4
macro to merge      +472.0   +459.7   +459.2   none      none      none
return buffer       +92.7    +128.7   +130.0   +15.5     +14.8     +17.5
pass-through        +184.3   +170.9   +186.8   +12.5     +5.6      +14.7
APB                 +31.3    +106.5   +107.1   +12.9     +12.4     +17.4
==================  =======  =======  =======  ========  ========  ========

Worst setup path of each stage in r19:

::

    fill buffer         +61.3  mc_last (input) -> mc_ready (output)
    header              +42.2  u_in.fill_low_q[7] -> u_hdr.held_offset_q[53]
    extractor to macro  +63.6  u_hdr.lane_offset_q[14] -> g_lane[1].u_lane.command_row_q[3]
    macro to merge     +459.2  g_lane[6].u_lane.u_bank0.u_ram/rd_out[19] -> g_lane[6].u_lane.hl_word_q[19]
    return buffer      +130.0  u_extract.hl_tag_q[0] -> u_rbuf.g_ram[2].u_ram.u_macro/wen_in
    pass-through       +186.8  pt_in_be[60] (input) -> u_pt.g_byte[60].u_stage1_gate (clock-gate enable)
    APB                +107.1  u_apb.u_regs.u_dropped.high[1] -> u_dropped.high[23]

Worst hold paths in r19 at FF: ``pt_in_data[152]`` into ``u_pt.g_byte[19].stage1_byte[0]``
(+14.7 ps), then two more pass-through inputs (+15.0 and +15.3 ps). Paths that start or end at a
macro are estimates on the SRAMs' typical-only views.

The header (fill buffer to ``held_offset_q``, the prefix sum) is the worst setup path in r18 and
r19, as the floorplan expected. The whole sign-off run on the layout of r19 follows as r20.
