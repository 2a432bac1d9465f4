Scan shift through the reset synchronizers
==========================================

The first scan shift simulation of the stitched netlist (``make scan-shift`` on the
scan database of commit 95b8428's RTL) passed four chains and failed four:

.. code-block:: text

   chain 3 clk_core   fab_in_data[3] -> fab_out_data[3] length 1726  FAIL  124 of 272 bits differ, tail matches no delay of the head
   chain 5 clk_fab    fab_in_data[5] -> fab_out_data[5] length 1742  FAIL  100 of 256 bits differ
   chain 6 clk_line_w w_rx_data[0]   -> w_tx_data[0]    length  229  FAIL  782 of 1769 bits differ
   chain 7 clk_line_e e_rx_data[0]   -> e_tx_data[0]    length  229  FAIL  745 of 1769 bits differ
   4 passed, 4 failed

The failing chains are exactly those that hold the stages of the reset synchronizers
``u_rst_core``, ``u_rst_fab``, ``u_rst_line_w`` and ``u_rst_line_e``. Their stages
were reset by ``rst_n & soft_reset_n``, and the soft resets come from the reset
controller's registers, which shift random data in test mode. With those eight
flops' resets tied to the pad in a scratch copy of the netlist, all eight chains
passed at their stated lengths, so the stitching and the chain list were right.

Fix (3ac32d0): ``reset_sync`` resets its stages from the ``rst_n`` pad in test mode,
as it already did for the domain it drives. Functional mode is unchanged, and the
bench passes 18 of 18 items on the new RTL.

The self-test of the scan shift check (``make scan-shift-selftest``) swaps two SCD
links in one chain, cuts one link in another and states one chain a flop short; the
check failed on each, as it must.
