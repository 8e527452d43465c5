First synthesis and the class count
===================================

The class count per slice was set from the first synthesis of every level, run with ``make sav_slice-synth sav_confirm-synth sav_top-synth`` on the flow's flat synthesis (LVT and RVT cells, ABC delay script at 600 ps). The counts are standard cells without SRAMs, the sensor or the partitions.

==========================  ===========  ===========  ===========  ===========
``CLASSES_PER_SLICE``       sav_slice    sav_confirm  sav_top      total
==========================  ===========  ===========  ===========  ===========
3                           13,585       11,708       18,962       85,010
4                           15,930       11,708       18,962       94,900
==========================  ===========  ===========  ===========  ===========

The total is four slices, the confirm and the top. At 4 the top was synthesized with an update engine that compared a 4-bit class against the width-cast class count (``4'(16)`` is 0), so every insert was decoded as a bad request and 640 flops were removed. The count above carries the top's figure from the run at 3, and the comparison was fixed before the package changed. A value of 2 gives fewer cells than 3, so it was not run.

Four classes per slice brings the block nearest 106,000 cells, so ``CLASSES_PER_SLICE`` is 4. The slice then holds twelve fakeram_256x64, and the block 48 of them, eight fakeram_256x128 and one fakeregfile_64x64. The larger slices also bring the outline near 2.2:1: at three classes the slices came out 128 um wide and the die about 394 x 199 um (1.98:1).
