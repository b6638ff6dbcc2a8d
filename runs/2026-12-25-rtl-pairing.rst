=====================================================
Run record: register names for the RTL comparison
=====================================================

Runs
====

The synthesis of commit 43f9d11 was built by ``make synth floorplan scan``
at 3 threads. The RTL comparison ran on the scan-stage database (scan flops
swapped, chains not stitched) and that synthesized netlist, with
``signoff run signoff/demod.toml --only rtl -j 3``. The figures before are
those of the last full sign-off on the final layout.

Cause
=====

The comparison pairs registers by name where it can and proves each pair
from matching start states. In the last full run a register without a
partner left the registers it feeds unpaired as well, and two causes gave
such roots. The last full run found 1,523 registers of the RTL and 1,267 of
the netlist without a partner.

Unpacked arrays (``stage_tag``, ``stage_z``, ``tap_cache``, ``staging``) were
inferred as memories, and the memory passes widened them into rows of
several elements before mapping them to flops. The flops took row names
such as ``u_discriminator/stage_tag[0][100]_reg``, which name no element
of the RTL, and some row names coincided with element names
(``g_cache.tap_cache[1][*]``). Those coinciding pairs were wrong, so the
tap cache, the staging registers and the write data of the taps RAM read as
differing from the RTL.

The merge pass folded ``core_reset`` and ``half_reset`` into one of their
kept copies, so these two registers had no flop of their own and no name
in the netlist. The phase counters they reset (``core_phase``,
``half_phase``) and the registers loaded on those phases were then left
unpaired.

Fix
===

Synthesis now maps the register arrays right after ``proc``, before the
memory passes, so every element keeps its name. The core and half reset
flops are kept apart from their copies like the copies themselves,
and each flop output keeps the name of the register that drives it rather
than a port or shift alias. The flops are renamed after ``splitnets`` and
before ``dfflibmap``. The cells, the flop cell and the ABC script are
unchanged.

Results
=======

The comparison now passes every item::

  rtl          7 of 8 items passed, 891 s
    fail pending/*: nothing fails under the pending row demod:rtl:*: remove the row
    note: not a full proof: 36 of 51419 compare points rest on 20000 random cycles

The figures are given below.

======================  ====================  ===================
Figure                  Final layout, before  Scan stage, after
======================  ====================  ===================
Registers not proved    2,789 of 15,371       36 of 16,778
Unmatched registers     2,483                 0
Differing registers     306                   0
Undecided registers     66                    36
RTL registers unpaired  1,523                 1
Macro inputs differing  134 of 1,153          0 of 1,153
Random runs             not run               0 differences in 64
Run time                23 min                15 min
Synthesized cells       112,373               113,607
Flops                   16,587                16,582
======================  ====================  ===================

The 36 undecided points pass the random runs. Of these, 32 are bits 0 to 4
and 21 to 31 of ``operand_rounding`` and ``multiply_rounding`` in the
equalizer, which hold ``1 <<< (mu_shift + 5)`` with a 4-bit ``mu_shift``
and so are always 0. The other four are bits 31 and 32 of ``gain_i`` and
``gain_q`` in the derotator, the product of a 16-bit signed sample and a
17-bit scale that is never negative, so both bits equal the sign of the
product. The comparison also names ``u_equalizer.window_state[3][2]`` as
present only in the RTL. The array has three entries, and the name comes
from the widened rows of the comparison's own read of the RTL.

A further note lists 94 macro inputs that stay X in the RTL during the
random runs, among them the channel bits of the taps RAM addresses
(``raddr_in[6:3]``, ``waddr_in[3]``). They come from ``pass_channel``,
``row_channel`` and ``init_channel``, which have no reset and load only when
a pass or a tap initialization starts. The X is resolved by synthesis and
is not a difference, and all 1,153 macro inputs are proved equal.

Not done or not checked
=======================

* The layout was not rebuilt past the scan stage, so placement and timing
  of the new netlist were not run. Unplaced timing at SS with ideal wires
  gives a worst setup slack of -399.8 ps (before -287.8 ps), on the same
  path into ``u_sync/next_half[17]_reg``, and a total of -12,279 ps
  (before -13,507 ps).
* Names of flops in other pending rows (``window_word[2][149]_reg``) are
  row names of the old synthesis and change on the next layout.
