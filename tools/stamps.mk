# each file rule that does real work depends on a stamp, the md5 sums of its inputs and of the settings that change
# its result; the stamp is checked on every run but rewritten, and so dated anew, only when that content changes
STAMP_DIR = $(FLOW_DIR)/stamps

.PHONY: FORCE
FORCE:

.NOTINTERMEDIATE: %.md5

# the files made from a stamp, by default the one at its place outside stamps/, and all that their recipes write;
# where an input is a copy, STAMP_SOURCES names what the copy is made from, and only their dates count
STAMP_TARGETS = $(subst /stamps/,/,$(basename $@))
STAMP_OUTPUTS = $(STAMP_TARGETS)
STAMP_VALUES =
STAMP_FILES =
STAMP_SOURCES =
stamp_inputs = $(sort $(filter-out FORCE,$^) $(STAMP_FILES) $(STAMP_SOURCES))
stamp_dated = $(if $(STAMP_SOURCES),$(STAMP_SOURCES),$(stamp_inputs))
stamp_content = { printf '%s\n' $(1); md5sum $(sort $(2)); }
stamp_oldest = $$(ls -dtr $(STAMP_TARGETS) | head -n 1)

# for a recipe that writes the stamps of other rules: stamp, settings, inputs, and the file whose date it takes
stamp_write = mkdir -p $(dir $(1)) && rm -f $(1).kept && $(call stamp_content,$(2),$(3)) > $(1) && touch -r $(4) $(1)

# a missing stamp takes the date of its oldest target when no input is newer, so that the first run adopts a build
# made before the stamps as date-based make would; a build whose dates were lost is adopted with make -t on goals
# whose outputs all exist (make -t gds fast-gds), because make -t leaves an empty file for a missing output
stamp_adoptable = ( for target in $(STAMP_TARGETS); do [ -e $$target ] || exit 1; done; oldest=$(stamp_oldest); \
  for input in $(stamp_dated); do [ ! $$input -nt $$oldest ] || exit 1; done )

# some target is missing or older than the stamp
stamp_behind = ( for target in $(STAMP_TARGETS); do [ -e $$target ] && [ ! $@ -nt $$target ] || exit 0; done; exit 1 )

# under -n and -q a stamp that changed, or whose inputs the run would remake (STAMP_REMADE), is written with the old
# one kept beside it, which the next check puts back first, so that a dry run lists the stages after a changed one
# and later runs decide as before
STAMP_DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

ifeq ($(STAMP_DRY),)
stamp_check = $(if $(shell mkdir -p $(@D) && { [ ! -e $@.kept ] || mv -f $@.kept $@; } \
  && $(call stamp_content,$(STAMP_VALUES),$(stamp_inputs)) > $@.$$$$ || { echo failed; exit; }; \
  if [ -e $@ ]; then cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; \
  else mv -f $@.$$$$ $@; ! $(stamp_adoptable) || touch -r $(stamp_oldest) $@; fi),$(error cannot stamp $@))
else
export STAMP_REMADE
stamp_check = $(if $(filter remade,$(shell \
  [ ! -e $@.kept ] || mv -f $@.kept $@; \
  if [ ! -e $@ ]; then \
    if [ -z "$(filter $(STAMP_REMADE),$(stamp_dated))" ] && $(stamp_adoptable); then \
      mkdir -p $(@D) && $(call stamp_content,$(STAMP_VALUES),$(stamp_inputs)) > $@ && touch -r $(stamp_oldest) $@; \
    else echo remade; fi; exit; \
  fi; \
  $(call stamp_content,$(STAMP_VALUES),$(stamp_inputs)) > $@.$$$$ 2> /dev/null; \
  if cmp -s $@.$$$$ $@ && [ -z "$(filter $(STAMP_REMADE),$(stamp_dated))" ]; then \
    rm -f $@.$$$$; ! $(stamp_behind) || echo remade; \
  else \
    cp -p $@ $@.kept; mv -f $@.$$$$ $@; echo remade; \
  fi)),$(eval STAMP_REMADE += $(STAMP_OUTPUTS)))
endif

# the line is empty once expanded, and + runs it under -n, -q and -t as well
%.md5: FORCE
	+$(stamp_check)
