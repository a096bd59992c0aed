# Written by scripts/eco_removed.py from the ECO stage's record (make eco-removed-1-2).
# Gates of 1.0 that the change leaves without a load: 139.
[frozen]
except = [
  "_26332_",  # FAx1_ASAP7_75t_R
  "_26333_",  # INVx1_ASAP7_75t_R
  "_41962_",  # FAx1_ASAP7_75t_R
  "_41963_",  # FAx1_ASAP7_75t_R
  "_41964_",  # FAx1_ASAP7_75t_R
  "_41965_",  # FAx1_ASAP7_75t_R
  "_41966_",  # FAx1_ASAP7_75t_R
  "_41967_",  # AO21x1_ASAP7_75t_R
  "_41968_",  # OA211x2_ASAP7_75t_R
  "_41969_",  # AO221x1_ASAP7_75t_R
  "_41970_",  # OR2x2_ASAP7_75t_R
  "_41971_",  # AO32x1_ASAP7_75t_R
  "_41972_",  # OA331x1_ASAP7_75t_R
  "_41973_",  # FAx1_ASAP7_75t_R
  "_41974_",  # AO32x1_ASAP7_75t_R
  "_41975_",  # OA332x1_ASAP7_75t_R
  "_41976_",  # INVx1_ASAP7_75t_R
  "_41977_",  # AOI21x1_ASAP7_75t_R
  "_41978_",  # MAJx2_ASAP7_75t_R
  "_41979_",  # OR2x2_ASAP7_75t_R
  "_41980_",  # OA21x2_ASAP7_75t_R
  "_41981_",  # FAx1_ASAP7_75t_R
  "_41982_",  # AND2x2_ASAP7_75t_R
  "_41983_",  # AO21x1_ASAP7_75t_R
  "_41984_",  # FAx1_ASAP7_75t_R
  "_41985_",  # INVx1_ASAP7_75t_R
  "_41986_",  # NAND2x1_ASAP7_75t_R
  "_41987_",  # OA21x2_ASAP7_75t_R
  "_41988_",  # FAx1_ASAP7_75t_R
  "_41989_",  # FAx1_ASAP7_75t_R
  "_41990_",  # INVx1_ASAP7_75t_R
  "_41991_",  # FAx1_ASAP7_75t_R
  "_41992_",  # FAx1_ASAP7_75t_R
  "_41993_",  # INVx1_ASAP7_75t_R
  "_41994_",  # XNOR2x2_ASAP7_75t_R
  "_41995_",  # FAx1_ASAP7_75t_R
  "_41996_",  # FAx1_ASAP7_75t_R
  "_41997_",  # FAx1_ASAP7_75t_R
  "_41998_",  # FAx1_ASAP7_75t_R
  "_41999_",  # FAx1_ASAP7_75t_R
  "_42000_",  # FAx1_ASAP7_75t_R
  "_42001_",  # AO21x1_ASAP7_75t_R
  "_42002_",  # OA211x2_ASAP7_75t_R
  "_42003_",  # AO221x1_ASAP7_75t_R
  "_42004_",  # OR2x2_ASAP7_75t_R
  "_42005_",  # AO32x1_ASAP7_75t_R
  "_42006_",  # OA331x1_ASAP7_75t_R
  "_42007_",  # AO32x1_ASAP7_75t_R
  "_42008_",  # OA332x1_ASAP7_75t_R
  "_42009_",  # INVx1_ASAP7_75t_R
  "_42010_",  # AOI21x1_ASAP7_75t_R
  "_42011_",  # MAJx2_ASAP7_75t_R
  "_42012_",  # OR2x2_ASAP7_75t_R
  "_42013_",  # OA21x2_ASAP7_75t_R
  "_42014_",  # FAx1_ASAP7_75t_R
  "_42015_",  # AND2x2_ASAP7_75t_R
  "_42016_",  # AO21x1_ASAP7_75t_R
  "_42017_",  # FAx1_ASAP7_75t_R
  "_42018_",  # INVx1_ASAP7_75t_R
  "_42019_",  # NAND2x1_ASAP7_75t_R
  "_42020_",  # OA21x2_ASAP7_75t_R
  "_42021_",  # FAx1_ASAP7_75t_R
  "_42022_",  # FAx1_ASAP7_75t_R
  "_42023_",  # INVx1_ASAP7_75t_R
  "_42024_",  # FAx1_ASAP7_75t_R
  "_42025_",  # FAx1_ASAP7_75t_R
  "_42026_",  # INVx1_ASAP7_75t_R
  "_42027_",  # XNOR2x2_ASAP7_75t_R
  "_42028_",  # FAx1_ASAP7_75t_R
  "_42029_",  # FAx1_ASAP7_75t_R
  "_42030_",  # FAx1_ASAP7_75t_R
  "_42031_",  # AO21x1_ASAP7_75t_R
  "_42032_",  # OA211x2_ASAP7_75t_R
  "_42033_",  # AO221x1_ASAP7_75t_R
  "_42034_",  # OR2x2_ASAP7_75t_R
  "_42035_",  # AO32x1_ASAP7_75t_R
  "_42036_",  # OA331x1_ASAP7_75t_R
  "_42037_",  # FAx1_ASAP7_75t_R
  "_42038_",  # AO32x1_ASAP7_75t_R
  "_42039_",  # OA332x1_ASAP7_75t_R
  "_42040_",  # FAx1_ASAP7_75t_R
  "_42041_",  # AOI21x1_ASAP7_75t_R
  "_42042_",  # MAJx2_ASAP7_75t_R
  "_42043_",  # OR2x2_ASAP7_75t_R
  "_42044_",  # OA21x2_ASAP7_75t_R
  "_42045_",  # FAx1_ASAP7_75t_R
  "_42046_",  # AND2x2_ASAP7_75t_R
  "_42047_",  # AO21x1_ASAP7_75t_R
  "_42048_",  # FAx1_ASAP7_75t_R
  "_42049_",  # INVx1_ASAP7_75t_R
  "_42050_",  # NAND2x1_ASAP7_75t_R
  "_42051_",  # OA21x2_ASAP7_75t_R
  "_42052_",  # FAx1_ASAP7_75t_R
  "_42053_",  # FAx1_ASAP7_75t_R
  "_42054_",  # INVx1_ASAP7_75t_R
  "_42055_",  # FAx1_ASAP7_75t_R
  "_42056_",  # FAx1_ASAP7_75t_R
  "_42057_",  # INVx1_ASAP7_75t_R
  "_42058_",  # XNOR2x2_ASAP7_75t_R
  "_42059_",  # FAx1_ASAP7_75t_R
  "_42060_",  # FAx1_ASAP7_75t_R
  "_42061_",  # INVx1_ASAP7_75t_R
  "_42062_",  # FAx1_ASAP7_75t_R
  "_42063_",  # FAx1_ASAP7_75t_R
  "_42064_",  # FAx1_ASAP7_75t_R
  "_42065_",  # FAx1_ASAP7_75t_R
  "_42066_",  # AO21x1_ASAP7_75t_R
  "_42067_",  # OA211x2_ASAP7_75t_R
  "_42068_",  # AO221x1_ASAP7_75t_R
  "_42069_",  # OR2x2_ASAP7_75t_R
  "_42070_",  # AO32x1_ASAP7_75t_R
  "_42071_",  # OA331x1_ASAP7_75t_R
  "_42072_",  # AO32x1_ASAP7_75t_R
  "_42073_",  # OA332x1_ASAP7_75t_R
  "_42074_",  # AO221x1_ASAP7_75t_R
  "_42075_",  # OAI21x1_ASAP7_75t_R
  "_42076_",  # OR2x2_ASAP7_75t_R
  "_42077_",  # OA21x2_ASAP7_75t_R
  "_42078_",  # FAx1_ASAP7_75t_R
  "_42079_",  # AND2x2_ASAP7_75t_R
  "_42080_",  # AO21x1_ASAP7_75t_R
  "_42081_",  # FAx1_ASAP7_75t_R
  "_42082_",  # INVx1_ASAP7_75t_R
  "_42083_",  # NAND2x1_ASAP7_75t_R
  "_42084_",  # OA21x2_ASAP7_75t_R
  "_42085_",  # FAx1_ASAP7_75t_R
  "_42086_",  # FAx1_ASAP7_75t_R
  "_42087_",  # INVx1_ASAP7_75t_R
  "_42088_",  # FAx1_ASAP7_75t_R
  "_42089_",  # FAx1_ASAP7_75t_R
  "_42090_",  # INVx1_ASAP7_75t_R
  "_42091_",  # XNOR2x2_ASAP7_75t_R
  "_42149_",  # INVx1_ASAP7_75t_R
  "_42150_",  # AO33x2_ASAP7_75t_R
  "_42157_",  # OR3x1_ASAP7_75t_R
  "_42158_",  # AO33x2_ASAP7_75t_R
  "_42171_",  # NOR2x1_ASAP7_75t_R
  "_42194_",  # OA211x2_ASAP7_75t_R
  "_42195_",  # OAI21x1_ASAP7_75t_R
]
