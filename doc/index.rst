=============
Falsterbo-RCE
=============

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of the SSD
controller, built in ASAP7 at 900 MHz. It holds the tags of 8,192 cached 32 KB
lines in four banks, answers one host lookup per cycle, and sends speculative
flash reads ahead of sequential and strided host streams.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
