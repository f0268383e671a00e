# Read beside the flow's own Makefile, so that the merge of 7_eco takes the same GDS, layer map
# and technology as the final stage's.
.PHONY: eco-gds
eco-gds:
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/7_eco.def \
	  -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	  -rd seal_file="$(SEAL_GDSOAS)" \
	  -rd out_file=$(RESULTS_DIR)/7_eco.tmp.gds \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/7_eco_merge.log 2>&1 || (tail -20 $(LOG_DIR)/7_eco_merge.log; exit 1)
	mv $(RESULTS_DIR)/7_eco.tmp.gds $(RESULTS_DIR)/7_eco.gds
