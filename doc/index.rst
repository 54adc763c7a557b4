Bootes-ACS
==========

Bootes-ACS is a two-bit autocorrelation spectrometer block for one IF band
of a limb-sounding radiometer's back end, closed in ASAP7 at a 1.25 GHz
sample clock.

.. toctree::
   :maxdepth: 1

   specification
   interface
   microarchitecture
   sizing
   floorplan
   verification
   design_review
   saturation_eco
   integration
   release
