# the merge's guard against cells outside the top, on a tiny top with one
# partition, once good and once with an abstract whose FOREIGN is a kit cell
GDS_MERGE_BAD_DIR := $(BUILD)/gds_merge_bad

.PHONY: check-gds-merge-bad
check-gds-merge-bad: flow/gds_merge.py tests/gds_merge/make_bad_inputs.py
	rm -rf $(GDS_MERGE_BAD_DIR)
	python3 tests/gds_merge/make_bad_inputs.py --out $(GDS_MERGE_BAD_DIR) --merge flow/gds_merge.py \
	  --tech $(LAYER_TECH) --lefs '$(TECH_LEF) $(CELL_LEFS)' --gds '$(CELL_GDS)' --empty '$(GDS_EMPTY_CELLS)'
