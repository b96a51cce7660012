Gentian-DFS
===========

Gentian-DFS is the zero-wait DFS background radar detector of a tri-band
Wi-Fi 7 access-point SoC, built in ASAP7 with OpenROAD-flow-scripts. The plan
is the specification of the design. *Interfaces and registers* is the
contract at the ports and registers, and the reference model predicts it.

.. toctree::
   :maxdepth: 2

   plan
   interface
   slice_units
   integration
   design_review
