Size by unit
============

``make synth`` of commit ``b108315`` (RTL of the freeze, ``TERMS`` = 2,
``flow/config.mk``, eight threads) gave 65,810 cells, as at the freeze.
Synthesis keeps every module, so the report of the ORFS synthesis step
(``synth_stat.txt``, section design hierarchy) gives each instance's own
cells. Summed by unit:

=====================================  ======
unit                                   cells
=====================================  ======
correction path                        21,832
capture                                654
FFT                                    10,714
averager                               13,646
spur search                            4,235
skew estimator                         3,707
loop filter and weight calculation     8,377
registers, AHB slave and crossing      2,509
clock mux, switch control, resets      124
top level                              12
total                                  65,810
=====================================  ======

The background engine (capture to loop filter) is 41,333 cells, which does
not change with ``TERMS``. Lines of the report:

.. code-block:: text

       65810 1.32E+04 tsc
       13643 1.61E+03 tsc_averager$tsc.u_averager
        2889  319.142 tsc_fft$tsc.u_fft
        4446  506.145   tsc_fft_butterfly$tsc.u_fft.u_butterfly
        1688  206.934     tsc_fft_multiplier$tsc.u_fft.u_butterfly.u_multiplier_a
        1688  206.934     tsc_fft_multiplier$tsc.u_fft.u_butterfly.u_multiplier_b
        4235  525.186 tsc_spur_search$tsc.u_spur_search
          73    9.244 tsc_switch_ctrl$tsc.u_switch_ctrl

The planned size in the specification (section Planned size) is taken from
this table.
