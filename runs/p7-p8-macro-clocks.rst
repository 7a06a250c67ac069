Register-file clocks on the tree (p7, p8)
=========================================

Run p6 hung each register file's clock pins, after the tree was built, on
the leaf net of the nearest flop. The equivalence check of its routed
netlist failed at the first register file it compared::

   u_filter.g_ram[0].u_ram.g_64x64.u_macro.rclk

63 of the 76 macro clock pins had landed on leaves behind clock gates, so
those register files saw a clock only when an unrelated register group was
enabled. Moving the 76 pins back to ``clk`` in a copy of the netlist made it
equivalent, so this was the only difference.

Run p7 (commit 5918c9b) took only leaves that tree buffers alone separate
from the clock port. Most flops in the channels sit behind clock gates, so
the nearest free-running leaf was often far away, and several register files
shared one::

   clkbuf_leaf_275_clk/Y (BUFx8_ASAP7_75t_R)   21 loads, 288.51 fF, slew 614.50 ps, 217.23 ps

The final report of the flow read -64.9 ps setup and -67.0 ps hold, both
through that leaf.

Run p8 gives each register file a BUFx4f of its own beside its clock pins
before the tree is built, held with dont_touch. The tree builder then counts
the 76 macro pins as sinks behind those buffers and balances them with the
flops (12,995 sinks). Nothing is rewired after the tree.

==============================  ==================  ==================  ==================
figure                          p6 (d8af0a4)        p7 (5918c9b)        p8
==============================  ==================  ==================  ==================
macro clocks                    leaves, some gated  free leaves, far    own buffers
tree latency (builder)          294-321 ps          294-321 ps          323-354 ps
tree skew (builder)             27.1 ps             27.1 ps             30.9 ps
detailed route violations       0                   0                   0
setup at final report           +11.9 ps            -64.9 ps            -5.5 ps
hold at final report            -7.2 ps             -67.0 ps            +9.9 ps
equivalence                     refused             not run             proven
insertion at the slow corner    309-596 ps          not run             333-378 ps
skew, macro pins included       300 ps              not run             45.1 ps
==============================  ==================  ==================  ==================

The p6 insertion figures come from the insertion report run on p6's routed
database. Run p8 is the first pass that the whole sign-off run judged; its
record is in the first pass record.
