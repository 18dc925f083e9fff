============
paxton-cxlha
============

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's requests while the host fabric answers them, keeps an inclusive snoop
filter of the device cache on eight 256x64 SRAM macros, and answers or forwards
the host's snoops. It is built on ASAP7 at 900 MHz.

The documents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Document
     - Content
   * - `paxton-cxlha ports, protocols and registers <interface.rst>`_
     - Ports, channels and credits, flows, conflicts, registers, resets and
       latencies, complete enough to verify from
   * - `paxton-cxlha design specification <plan.rst>`_
     - Units, pipelines, budgets and their derivation, the memory change,
       floorplan, clocking, power and the verification plan
   * - `paxton-cxlha integration notes <integration.rst>`_
     - Instances, clocks and resets, pin edges, neighbours' obligations, credits
       and hand-off views
   * - `paxton-cxlha design review <design_review.rst>`_
     - Findings against the plan, their fixes and covering tests
   * - `Protocol model check <model_check.rst>`_
     - Results of the two Murphi models and what they leave out
   * - `Project sign-off checks <signoff_checks.rst>`_
     - Scan shift, four-state and SLVT checks, their bad cases and results
