.PHONY: coverage top-coverage

# line and branch coverage of the RTL by all runs of each level's bench
coverage:
	signoff run signoff/dir_slice.toml -j $(THREADS) --only coverage \
	  --out $(BUILD)/signoff/dir_slice.coverage

top-coverage:
	signoff run signoff/siargaon_dir.toml -j $(THREADS) -D slice=$(S_ABSTRACT) --only coverage \
	  --out $(BUILD)/signoff/siargaon_dir.coverage
