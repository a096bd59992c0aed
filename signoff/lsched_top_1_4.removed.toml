# Written by scripts/eco_removed.py from the ECO stage's record (make eco-removed-1-4).
# Gates of 1.2 that the change leaves without a load: 20.
[frozen]
except = [
  "_30350_",  # OA332x1_ASAP7_75t_R
  "_30355_",  # OA332x1_ASAP7_75t_R
  "_30356_",  # OA211x2_ASAP7_75t_R
  "_30366_",  # OA332x1_ASAP7_75t_R
  "_30373_",  # OA332x1_ASAP7_75t_R
  "_30374_",  # AND3x1_ASAP7_75t_R
  "_30375_",  # OAI22x1_ASAP7_75t_R
  "_47171_",  # AO21x1_ASAP7_75t_R
  "_47172_",  # OA33x2_ASAP7_75t_R
  "_47173_",  # INVx1_ASAP7_75t_R
  "eco12_cell_10",  # OA332x2_ASAP7_75t_L
  "eco12_cell_11",  # OA211x2_ASAP7_75t_R
  "eco12_cell_12",  # OA332x1_ASAP7_75t_R
  "eco12_cell_7",  # AO32x1_ASAP7_75t_L
  "eco12_cell_8",  # INVx5_ASAP7_75t_R
  "eco12_cell_9",  # OA332x1_ASAP7_75t_R
  "rebuffer10134",  # INVx4_ASAP7_75t_R
  "rebuffer10135",  # INVx1_ASAP7_75t_R
  "rebuffer564",  # INVx1_ASAP7_75t_R
  "rebuffer6456",  # INVx1_ASAP7_75t_R
]
