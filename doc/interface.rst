.. ==================================================================
.. interface.rst   Ozieri-HFE ports, ring frames and ordering
.. ==================================================================

===========================
Ozieri-HFE interface
===========================

1. Description
==============

This document gives what is seen at the ports of the ``hfe`` block and
through its register ring: every port, the ring frames, the registers that
the ring reaches, and the outcome wherever requests meet on one address or
resource. The function behind the ports (byte stream, headers, templates,
records) is given in the Ozieri-HFE specification, which this document
cites by section.

2. Ports
========

Every data port is registered inside the block. Widths are for L lanes.

.. table:: Table 1. Ports

   =====================  ======  =====  ========  ==========================================
   Port                   Dir     Width  Clock     Function
   =====================  ======  =====  ========  ==========================================
   clk                    in      1      --        core clock, 1.1 GHz
   rst_n                  in      1      async     core reset, active low
   ring_clk               in      1      --        ring clock, 125 MHz, asynchronous to clk
   ring_rst_n             in      1      async     ring reset, active low
   s_axis_tvalid          in      1      clk       beat valid
   s_axis_tready          out     1      clk       beat accepted when valid and ready
   s_axis_tdata           in      512    clk       beat data
   s_axis_tkeep           in      64     clk       byte valid
   s_axis_tuser           in      12     clk       [9:0] flow ID, [10] segment start,
                                                   [11] segment end
   m_rec_valid            out     L      clk       record valid, one bit a lane
   m_rec_ready            in      1      clk       all lanes taken when 1
   m_rec_flow             out     10L    clk       flow ID, lane k in [10k+9:10k]
   m_rec_field            out     4L     clk       descriptor index
   m_rec_chunk            out     64L    clk       chunk
   m_rec_mask             out     8L     clk       byte mask
   ring_in_data           in      8      ring_clk  ring byte from the previous node
   ring_in_frame          in      1      ring_clk  frame marker
   ring_out_data          out     8      ring_clk  ring byte to the next node
   ring_out_frame         out     1      ring_clk  frame marker
   scan_en                in      1      --        scan shift enable, 0 in functional use
   scan_in                in      8      --        scan chain inputs
   scan_out               out     8      --        scan chain outputs, 0 before scan insertion
   =====================  ======  =====  ========  ==========================================

2.1 Stream input
----------------

A beat is taken at each ``clk`` edge with ``s_axis_tvalid`` and
``s_axis_tready`` both 1. The ingress has a two-entry skid buffer, which
lets the ready come from a register. The ready is low around a core
reset for the ``clk`` edges given in the specification, section 6.2. A
ring command bubble (the specification, section 7.4) takes the place of
one beat.

2.2 Record output
-----------------

``m_rec_valid[k]`` and the lane's data stay unchanged until a cycle with
``m_rec_ready`` = 1. All lanes of a cycle are taken together. A cycle can
carry records of one pass only. The lanes used are always the lowest ones.
The record register drives the ports, with a two-entry skid buffer behind
``m_rec_ready``.

3. Ring frames
==============

A frame is a run of ``ring_clk`` bytes with ``ring_in_frame`` = 1. Byte 0
is the hop count, which every node decrements by one as it passes the
byte. The node that receives hop count 0 executes the frame. Byte 1 is the
command and the last byte the status, sent as 0 by the master. The frame
leaves ``ring_out_*`` one ``ring_clk`` cycle after it enters.

The frames are listed in the table below.

.. table:: Table 2. Ring frames (byte 0 hop count, byte 1 command)

   =======  =================  ======  ===========================================
   Command  Name               Length  Bytes 2 onwards
   =======  =================  ======  ===========================================
   0x01     template write     36      2: template number [5:0]; 3 to 34: data,
                                       byte 3 in bits [7:0]; 35: status
   0x02     template read      36      2: template number; 3 to 34: data returned;
                                       35: status
   0x03     class write        8       2: class [1:0]; 3 to 6: entry, byte 3 in
                                       bits [7:0]; 7: status
   0x04     type map write     6       2: class [1:0]; 3: type index [4:0];
                                       4: template number [5:0]; 5: status
   0x05     context init       7       2: flow ID [7:0]; 3: flow ID [9:8];
                                       4: class [1:0]; 5: base template [5:0];
                                       6: status
   =======  =================  ======  ===========================================

Unused high bits of operand bytes are ignored. Status bit 0 is done and
bit 1 busy. The addressed node sets exactly one of them in the status
byte. A frame with an unknown command, or shorter than its length, is
passed with only its hop count changed and is not executed. Bytes past the
length pass unchanged.

The node writes status bits [1:0] and passes bits [7:2] unchanged.

.. table:: Table 3. Status byte set by the addressed node

   =========================================================  ===========
   Condition, in this order                                   Status
   =========================================================  ===========
   core in reset at the command byte or at the status byte    busy (0x2)
   previous command pending at the command byte               busy (0x2)
   template read with no data held for that template number   busy (0x2),
                                                              read issued
   otherwise                                                  done (0x1)
   =========================================================  ===========

A frame that is marked done issues its command when the status byte
passes, and a template read frame that returns data issues none. The
pending state ends when the acknowledge has crossed back, at the second
``ring_clk`` edge after the core has acted (the third when the first
synchronizer flop misses the acknowledge). A frame whose command byte is
sampled at that edge or earlier is marked busy. A template read frame
whose number matches held data has the data inserted from byte 3 as it
passes, before its length is known, so a short frame of that kind leaves
with some data bytes replaced. The data are then kept for a full frame.
While both resets are asserted, the node passes frames and marks those
addressed to it busy. During a ring reset alone, the frame in passage is
cut and the rest of it is dropped until ``ring_in_frame`` falls.

A byte that enters outside a frame leaves unchanged on ``ring_out_data``
one ``ring_clk`` cycle later, with ``ring_out_frame`` = 0, and so does the
dropped rest of a cut frame. During a ring reset, ``ring_out_data`` and
``ring_out_frame`` are 0 from the fourth ``ring_clk`` edge after
``ring_rst_n`` falls until the fourth edge after it rises, except from
the third edge after ``rst_n`` falls until the third edge after it
rises, when the node passes bytes.

4. Registers reached over the ring
==================================

The table below lists what the ring commands write and read. Their
formats are given in the specification, sections 2.4 and 2.5.

.. table:: Table 5. Ring-visible state

   ===============  ====================  ==============  ================================
   State            Size                  Reset value     Access
   ===============  ====================  ==============  ================================
   template store   64 x 256 bits         kept            write 0x01, read 0x02
   class table      4 x 32 bits           0               write 0x03
   type map         4 classes x 32 x 6    0               write 0x04
   flow context     1,024 x 192 bits      kept            initialize 0x05
   ===============  ====================  ==============  ================================

5. Requests that meet
=====================

The outcome where two requests meet on one resource is given below. The
order between records of different flows follows the order of their beats.


.. table:: Table 4. Outcome where requests meet

   ============================================  ================================================
   Requests                                      Outcome
   ============================================  ================================================
   fetch and drain on one bank                   the fetch wins; the drain waits
   two drains on one bank                        the entry with the lower index first
   drain and a same-flow fetch in R1 or R2       the drain waits until the fetch leaves R2
   write-back while the flow has an entry        the entry is replaced
   write-back with the buffer full               R0 to R6 hold one cycle, and an entry drains
   beat and template, class or type map command  stream order, since the bubble is its own slot
                                                 (beats accepted before the bubble use the old
                                                 contents, later ones the new)
   context initialization and segments of        segments accepted before the bubble use the
   the same flow                                 old context, later ones the new one
   ring frame while a command is pending         busy; the master repeats the frame
   ring frame while the core is in reset         busy
   beat offered while a command bubble waits     not accepted until the bubble has entered R0
   ============================================  ================================================

What a reset of each domain does to traffic in flight is given in the
specification, section 6.2, with the minimum reset lengths.
