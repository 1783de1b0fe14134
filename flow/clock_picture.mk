# Clock tree of the 122.88 MHz grade, with its early SRAM clocks marked

FAST_EARLY_SINKS := $(FAST_LAYOUT_DIR)/reports/final_early_sinks.tsv

.PHONY: fast-clock-picture
fast-clock-picture: $(FAST_LAYOUT_DIR)/clock_tree.png

$(FAST_LAYOUT_DIR)/clock_tree.png: $(FAST_LAYOUT_DIR)/final.def $(FAST_EARLY_SINKS) scripts/clock_picture.py
	python3 scripts/clock_picture.py --def $(FAST_LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  --early-sinks $(FAST_EARLY_SINKS) --out $@

# the documents' copy, small and of few colours
doc/clock_tree_fast.png: $(FAST_LAYOUT_DIR)/clock_tree.png
	convert $< -resize 1000x -colors 32 PNG8:$@
