Loach-TMU
=========

Loach-TMU is the clipmap texture mapping unit of the image generator, built
in IHP SG13G2 at 137 MHz. Its reference documents are:

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   release_notes
   design_review
   protocol_check
   verification
