Prizzi-SIC
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   rls
   implementation
   integration
   verification
   checks
   power
   design_review
