# ----------------------------------------------------------------------------
# handoff_gds_abstract.py  Bad case: top GDS with a pin-only partition
# ----------------------------------------------------------------------------
# Writes a copy of a top GDS in which the partition cell keeps only its pin
# and label shapes, as a stream of its abstract would. handoff_gds.py must
# then fail on it:
#   klayout -b -r tests/cases/handoff_gds_abstract.py -rd source=build/sika_tg/7_final.gds \
#       -rd output=DIR/abstract.gds
#   klayout -b -r flow/scripts/handoff_gds.py -rd top_gds=DIR/abstract.gds \
#       -rd top_def=build/sika_tg/7_final.def -rd block_gds=build/tg_channel/7_final.gds \
#       -rd block_def=build/tg_channel/7_final.def
import pya

PIN, LABEL = 16, 5

layout = pya.Layout()
layout.read(source)
block = layout.cell("tg_channel")
block.prune_subcells()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype not in (PIN, LABEL):
        block.shapes(index).clear()
layout.write(output)
print(f"handoff_gds_abstract: wrote {output}")
