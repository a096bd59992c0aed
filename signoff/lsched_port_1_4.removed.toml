# Written by scripts/eco_removed.py from the ECO stage's record (make eco-removed-1-4).
# Gates of 1.2 that the change leaves without a load: 55.
[frozen]
except = [
  "_26393_",  # AND3x1_ASAP7_75t_R
  "_26394_",  # AO331x2_ASAP7_75t_SL
  "_26395_",  # INVx1_ASAP7_75t_SL
  "_26396_",  # AO32x1_ASAP7_75t_L
  "_26397_",  # AO32x1_ASAP7_75t_L
  "_26398_",  # AO32x1_ASAP7_75t_L
  "_26399_",  # AO32x1_ASAP7_75t_L
  "_26400_",  # AO32x1_ASAP7_75t_L
  "_26401_",  # AO32x1_ASAP7_75t_L
  "_26402_",  # AO32x1_ASAP7_75t_L
  "_26403_",  # AO32x1_ASAP7_75t_L
  "_26404_",  # AO32x1_ASAP7_75t_L
  "_26405_",  # AO32x1_ASAP7_75t_L
  "_26406_",  # AO32x1_ASAP7_75t_L
  "_26407_",  # AO32x1_ASAP7_75t_L
  "_26408_",  # AO32x1_ASAP7_75t_L
  "_26409_",  # AO32x1_ASAP7_75t_L
  "_26410_",  # AO32x1_ASAP7_75t_L
  "_26411_",  # AO32x1_ASAP7_75t_L
  "_26412_",  # AO32x1_ASAP7_75t_L
  "_26413_",  # AO32x1_ASAP7_75t_L
  "_26414_",  # AO32x1_ASAP7_75t_L
  "_26415_",  # AO32x1_ASAP7_75t_L
  "_26416_",  # AO32x1_ASAP7_75t_L
  "_26417_",  # AO32x1_ASAP7_75t_L
  "_26418_",  # AO32x1_ASAP7_75t_L
  "_26419_",  # AO32x1_ASAP7_75t_L
  "_26420_",  # AO32x1_ASAP7_75t_R
  "_26421_",  # AO32x1_ASAP7_75t_R
  "_26422_",  # AO32x1_ASAP7_75t_R
  "_26423_",  # AO32x1_ASAP7_75t_L
  "_26424_",  # AO32x1_ASAP7_75t_R
  "_26425_",  # AO32x1_ASAP7_75t_L
  "_26426_",  # AO32x1_ASAP7_75t_R
  "_26427_",  # AO32x1_ASAP7_75t_R
  "_26428_",  # AO32x1_ASAP7_75t_R
  "_26429_",  # AO32x1_ASAP7_75t_R
  "_26430_",  # AO32x1_ASAP7_75t_R
  "_26431_",  # AO32x1_ASAP7_75t_R
  "_26432_",  # AO32x1_ASAP7_75t_L
  "_26433_",  # AO32x1_ASAP7_75t_R
  "_26434_",  # AO32x1_ASAP7_75t_R
  "_26436_",  # AO32x1_ASAP7_75t_R
  "_26437_",  # AO32x1_ASAP7_75t_L
  "_41908_",  # AO32x1_ASAP7_75t_R
  "_41909_",  # INVx1_ASAP7_75t_R
  "_41910_",  # AO32x1_ASAP7_75t_R
  "_41911_",  # NAND2x1_ASAP7_75t_R
  "_41912_",  # AO32x1_ASAP7_75t_R
  "_41913_",  # AO32x1_ASAP7_75t_R
  "_42153_",  # AOI21x1_ASAP7_75t_R
  "rebuffer1308",  # BUFx3_ASAP7_75t_L
  "rebuffer1515",  # INVx3_ASAP7_75t_SL
  "rebuffer640",  # BUFx6f_ASAP7_75t_SL
  "rebuffer641",  # INVx1_ASAP7_75t_R
]
