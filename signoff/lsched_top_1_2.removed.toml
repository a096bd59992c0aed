# Written by scripts/eco_removed.py from the ECO stage's record (make eco-removed-1-2).
# Gates of 1.1 that the change leaves without a load: 24.
[frozen]
except = [
  "_30329_",  # OA22x2_ASAP7_75t_R
  "_30330_",  # OA332x1_ASAP7_75t_R
  "_30335_",  # AO332x1_ASAP7_75t_R
  "_30336_",  # OA332x1_ASAP7_75t_R
  "_30337_",  # INVx1_ASAP7_75t_R
  "_30338_",  # AO32x1_ASAP7_75t_R
  "eco_cell_100",  # AO222x2_ASAP7_75t_R
  "eco_cell_102",  # INVx1_ASAP7_75t_SL
  "eco_cell_104",  # AND3x1_ASAP7_75t_R
  "eco_cell_105",  # INVx1_ASAP7_75t_R
  "eco_cell_113",  # INVx1_ASAP7_75t_R
  "eco_cell_74",  # AO32x1_ASAP7_75t_R
  "eco_cell_75",  # INVx1_ASAP7_75t_R
  "eco_cell_76",  # OA332x1_ASAP7_75t_R
  "eco_cell_81",  # AO32x1_ASAP7_75t_R
  "eco_cell_82",  # AO221x1_ASAP7_75t_R
  "eco_cell_94",  # OA332x1_ASAP7_75t_R
  "eco_cell_95",  # INVx1_ASAP7_75t_R
  "eco_cell_96",  # INVx1_ASAP7_75t_R
  "eco_cell_97",  # AND3x1_ASAP7_75t_R
  "eco_cell_98",  # INVx1_ASAP7_75t_R
  "eco_cell_99",  # INVx1_ASAP7_75t_R
  "rebuffer560",  # INVx4_ASAP7_75t_R
  "rebuffer9208",  # INVx4_ASAP7_75t_R
]
