# Written by scripts/eco_removed.py from the ECO stage's record (make eco-removed).
# Gates of 1.0 that the change leaves without a load: 42.
[frozen]
except = [
  "_30304_",  # OA332x1_ASAP7_75t_R
  "_30305_",  # OA332x1_ASAP7_75t_R
  "_30311_",  # OA22x2_ASAP7_75t_R
  "_30312_",  # OA332x1_ASAP7_75t_R
  "_30313_",  # OA22x2_ASAP7_75t_R
  "_30314_",  # OA332x1_ASAP7_75t_R
  "_30316_",  # AO332x1_ASAP7_75t_R
  "_30319_",  # OA332x1_ASAP7_75t_R
  "_30320_",  # INVx1_ASAP7_75t_R
  "_30328_",  # AO32x1_ASAP7_75t_R
  "_30543_",  # OAI22x1_ASAP7_75t_R
  "_30544_",  # AO32x1_ASAP7_75t_R
  "_30545_",  # OR2x2_ASAP7_75t_R
  "_30546_",  # OA331x1_ASAP7_75t_R
  "_30547_",  # INVx1_ASAP7_75t_R
  "_30548_",  # OA332x1_ASAP7_75t_R
  "_30549_",  # OAI21x1_ASAP7_75t_R
  "_30550_",  # OA332x1_ASAP7_75t_R
  "_30551_",  # OAI21x1_ASAP7_75t_R
  "_30552_",  # OR2x2_ASAP7_75t_R
  "_30553_",  # OA331x1_ASAP7_75t_R
  "_30554_",  # INVx1_ASAP7_75t_R
  "_30555_",  # OA332x1_ASAP7_75t_R
  "_30556_",  # INVx1_ASAP7_75t_R
  "_30557_",  # OA332x1_ASAP7_75t_R
  "_30558_",  # OAI21x1_ASAP7_75t_R
  "_30559_",  # OA332x1_ASAP7_75t_R
  "_30560_",  # INVx1_ASAP7_75t_R
  "_47241_",  # OA332x1_ASAP7_75t_R
  "_47242_",  # OA331x1_ASAP7_75t_R
  "_47243_",  # OA332x1_ASAP7_75t_R
  "_47244_",  # OA332x1_ASAP7_75t_R
  "_47245_",  # OA332x1_ASAP7_75t_R
  "_47246_",  # OA332x1_ASAP7_75t_R
  "_47247_",  # AND5x1_ASAP7_75t_R
  "_47248_",  # NOR2x1_ASAP7_75t_R
  "rebuffer5356",  # INVx4_ASAP7_75t_R
  "rebuffer6349",  # INVx3_ASAP7_75t_R
  "rebuffer6350",  # INVx1_ASAP7_75t_R
  "rebuffer9198",  # INVx2_ASAP7_75t_R
  "rebuffer9199",  # INVx1_ASAP7_75t_R
  "rebuffer9206",  # INVx4_ASAP7_75t_R
]
