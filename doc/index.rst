Prizzi-SIC
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   rls
   implementation
   verification
   checks
   design_review
