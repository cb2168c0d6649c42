Keeping the RTL's SRAM pin buffers
==================================

The SRAM wrappers put a ``buf_2`` on every macro input. The floorplan removes 38 of them and global placement
the other 374, and the clock tree hook then puts a ``buf_2`` of its own beside each macro input pin, or keeps a
repair buffer that already sits within 40 um. We tried to keep the RTL's own
buffers instead, with ``set_dont_touch`` on ``*u_pin_*`` before the floorplan (flow run in a scratch build from
commit 433acd2 plus that hook).

The kept buffers could be neither resized nor moved by repair, and the placer left many of them far from their
pins. The project's SRAM input check failed on 8 pins and the read-data race check on one port::

    FAIL transition 0.334 ns at u_level7.g_mem.u_mem_a.u_macro/din0[28]
    FIGURE sram_input_slew_ns 0.334 u_level7.g_mem.u_mem_a.u_macro/din0[28]
    FAIL u_level9.g_mem.u_mem_b.u_macro port 1: read registers from -0.208 to -0.066 ns against the clock pin, outside -0.2 to +0.0 ns

==========================  ========================  ========================
figure                      buffers from the hook     RTL buffers kept
==========================  ========================  ========================
worst SRAM input slew (ss)  0.162 ns                  0.334 ns
read-race margin (ff)       0.063 ns                  0.036 ns
hold buffer area            0.57%                     0.75%
==========================  ========================  ========================

We dropped the change. The RTL's buffers stand for the function (one driver per macro input), and the layout
rebuilds them where they meet the 0.2 ns limit.
