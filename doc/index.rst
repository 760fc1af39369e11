ESTEEM-CEM
==========

ESTEEM-CEM merges the two packet copies of 44 E1/T1 circuits into one stream
for the TDM framer and recovers a frequency word for each circuit. It is built
in IHP SG13G2 at 125 MHz as a strip of four hardened slices and a top level.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Read it for
   * - *ESTEEM-CEM Specification*
     - The design: levels, data flow, pipeline, memories, clocks, resets,
       modes, memory BIST, scan, floorplan, budgets and derived margins
   * - *ESTEEM-CEM Interface*
     - Every port, protocol, register and merge rule, enough to verify from
   * - *ESTEEM-CEM Integration Notes*
     - Hand-off views, pins, clocks and resets, bring-up, memory BIST and scan
       for the chip's test controller
   * - *ESTEEM-CEM Design Review*
     - The review findings, their fixes and covering tests

.. toctree::
   :hidden:

   spec
   interface
   integration
   design_review
