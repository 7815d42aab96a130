Ayutthaya-BEQ
=============

Ayutthaya-BEQ is the burst equalizer of the hub demodulator on the MF-TDMA return link.
It sits behind the channelizer's burst capture and takes its detected bursts at
34 Msample/s, two samples a symbol. For each burst it solves an 8-tap complex T/2-spaced
equalizer from the 32-symbol preamble by least squares, tracks the taps over the payload
by decision-directed LMS and sends equalized 12-bit symbols, tagged with their carrier,
to the demapper. The neighbouring continuous-carrier demodulator's soft-decision bus
passes through the block on its way east.

The block is built flat on IHP SG13G2 and runs at 136 MHz. It holds ten 256x64
single-port SRAMs, eight for the burst buffer and two for the per-carrier store, beside
the standard cells, which are counted by unit in run record r02.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   build
   design_review
