# Stamps that follow file content

# content_stamp(STAMP, FILES, WORDS, AS_THEY_STAND, TOOLS) writes the
# checksums of FILES into STAMP, after a first line with the command WORDS,
# the version line of each installed tool named in TOOLS and the list of
# files, and touches STAMP only when they differ from the last ones, so that a
# stage that depends on STAMP is redone when its inputs or its tools change in
# content, not in date. Checking the sums is cheap and runs whenever an input
# is newer or the first line differs.
#
# Files in AS_THEY_STAND are summed too but are never prerequisites, so that a
# check can read a layout without starting its stages. The kit's files and the
# other installed files that a stage reads go there as well. Their sums are
# taken at every call, and a missing one fails the stamp.
#
# The recipe starts with +, so that make -n and make -q check the sums as well
# and name only the stages whose inputs changed. A dry run therefore records
# new sums, and a change that is undone after a dry run redoes its stage once.
# File names are written relative to the checkout, so that a build folder
# restored under another checkout keeps its stamps.
define content_stamp
$(1): $(2) $(if $(4)$(call content_words_changed,$(1),$(2),$(3),$(4),$(5)),content_force)
	+@$(call content_tool_check,$(5))mkdir -p $$(@D) && \
	  { echo '$(subst ','\'',$(call content_words,$(2),$(3),$(4),$(5)))'; \
	    sha256sum $$(patsubst $(CURDIR)/%,%,$$(filter-out content_force,$$^) $(4)); } > $$@.new && \
	  if cmp -s $$@.new $$@; then rm -f $$@.new; \
	  else mv $$@.new $$@; echo "content of the inputs of $$(patsubst $(CURDIR)/%,%,$$@) changed"; fi
endef

# Name the command words, the tools and every file on the stamp's first line
# A file that leaves the list is no longer newer than the stamp, so only the
# list itself shows that the stage reads something else now.
content_words = command: $(strip $(subst $(CURDIR)/,,$(2))) $(if $(4),tools: $(call tool_lines,$(4)) )files: \
	$(strip $(patsubst $(CURDIR)/%,%,$(1) $(3)))

# Stop before the sums when a tool of the stage gave no version line
content_tool_check = $(if $(findstring $(tool_missing),$(call tool_lines,$(1))), \
	echo '$$@: $(subst ','\'',$(call tool_lines,$(1)))' >&2 && false && )

# Compare the words with the first line of the stamp
content_differ = $(subst $(1),,$(2))$(subst $(2),,$(1))
content_words_changed = $(call content_differ,$(call content_words,$(2),$(3),$(4),$(5)),$(shell head -n 1 $(1) 2>/dev/null))

.PHONY: content_force
content_force:

# Version lines of the installed tools
# NAME_VERSION_COMMAND prints the line of tool NAME. Each line is taken once per
# make run, at its first use, unless NAME_VERSION_LINE is given. A tool that is
# missing, fails or prints nothing leaves a marker in its place, which fails
# every stamp of a stage that runs the tool.
tool_missing = NO-VERSION-LINE
tool_version = $(or $(strip $(shell out=$$($(1) 2>/dev/null) && printf '%s\n' "$$out" | head -n 1)),$(tool_missing) from $(1))
tool_line = $(if $(filter undefined,$(origin $(1)_VERSION_LINE)), \
	$(eval $(1)_VERSION_LINE := $$(call tool_version,$$($(1)_VERSION_COMMAND))))$(strip $($(1)_VERSION_LINE))
tool_lines = $(strip $(foreach tool,$(1),$(tool)=$(call tool_line,$(tool));))

OPENROAD_VERSION_COMMAND = openroad -version
STA_VERSION_COMMAND = sta -version
KLAYOUT_VERSION_COMMAND = klayout -v
PYTHON_VERSION_COMMAND = python3 --version

# Take the flow's version from its own scripts
# The checkout has no history, so the line is a digest of the makefile, scripts
# and utilities that the flow runs. Its platform files are summed by the stages
# that read them.
FLOW_VERSION_COMMAND = cd $(FLOW_HOME) && test -f Makefile && test -d scripts && test -d util && \
	find Makefile scripts util -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c 1-16

# Python of the flow's own steps, as the flow picks it
FLOW_PYTHON_VERSION_COMMAND = $(or $(PYTHON_EXE),/usr/bin/python3) --version

# Installed file that the committed constraints source
CONSTRAINT_HELPER = /opt/signoff/sdc.tcl
