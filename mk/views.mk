# Hand-off views of the block

# Output folder and the name of the run that builds it
# Without a name on the command line the views name the commit they come from.
VIEWS_DIR ?= build/views
VIEWS_RUN ?= views-at-$(shell git rev-parse --short HEAD 2>/dev/null || echo unknown-commit)
VIEWS_ARGS ?=

# The views read every level's final layout, the top's abstract and models,
# and the partitions' abstracts and models under the top's model.
VIEWS_INPUTS = sav_top-final sav_top-abstract sav_top-models \
  $(foreach level,$(PARTITIONS),$(level)-final $(level)-abstract $(level)-models) libs

.PHONY: handoff-views views-check views-bad

handoff-views: $(VIEWS_INPUTS)
	scripts/views_build.sh --out $(VIEWS_DIR) --run $(VIEWS_RUN) $(VIEWS_ARGS)
	scripts/views_check.sh --views $(VIEWS_DIR)

# Read back views already built
views-check:
	scripts/views_check.sh --views $(VIEWS_DIR)

views-bad:
	tests/cases/views_bad/run.sh --views $(VIEWS_DIR)
