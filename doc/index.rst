dongting-egress
===============

Dongting-egress is the rate-aware cut-through egress port toward the host in
an NVMe fanout PCIe switch, built as one flat ASAP7 block.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
