# ------------------------------------------------------------------------------
# eco.mk : patched source copies of the ECO revisions
# ------------------------------------------------------------------------------

ECO_MAKEFILE := $(lastword $(MAKEFILE_LIST))

.PHONY: eco1-source eco2-source

# design.json paths into rtl/ and tb/ move from one prefix to another, so a
# copy's design.json names its own files from the project root
ECO_MOVE = python3 -c 'import json, sys; \
    path, old, new = sys.argv[1:]; \
    move = lambda v: {k: move(x) for k, x in v.items()} if isinstance(v, dict) else \
        [move(x) for x in v] if isinstance(v, list) else \
        new + v[len(old):] if isinstance(v, str) and v.startswith((old + "rtl/", old + "tb/")) else v; \
    design = move(json.load(open(path))); \
    open(path, "w").write(json.dumps(design, indent=2) + "\n")'

# ==============================================================================
# Patched copy of one revision
# ==============================================================================
# Arguments: revision, folder holding the rtl/, tb/ and design.json to start
# from, and the prefix of that design.json's paths. The copy is remade when
# the content of a source, a patch or this file changes, and a patch that does
# not apply exactly stops make. The bench patch is optional.
define eco_source
	@set -eu; \
	out=build/$(1)/src; \
	if [ ! -f eco/$(1)-rtl.patch ]; then echo "$(1)-source: missing eco/$(1)-rtl.patch" >&2; exit 1; fi; \
	patches="eco/$(1)-rtl.patch"; \
	if [ -f eco/$(1)-bench.patch ]; then patches="$$patches eco/$(1)-bench.patch"; fi; \
	digest=$$( { \
	    for file in $$(find $(2)/rtl $(2)/tb -type f | sort) $(2)/design.json $$patches $(ECO_MAKEFILE); do \
	        echo "$$file"; \
	        sha256sum < "$$file"; \
	    done; \
	} | sha256sum | cut -d' ' -f1); \
	if [ -f $$out/.digest ] && [ "$$(cat $$out/.digest)" = "$$digest" ]; then \
	    echo "$(1)-source: up to date"; \
	    exit 0; \
	fi; \
	rm -rf $$out; \
	mkdir -p $$out; \
	cp -r $(2)/rtl $(2)/tb $(2)/design.json $$out/; \
	$(ECO_MOVE) $$out/design.json "$(3)" ""; \
	for patch in $$patches; do \
	    if ! patch -p1 -s --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$out -i $(CURDIR)/$$patch; then \
	        echo "$(1)-source: $$patch does not apply" >&2; \
	        exit 1; \
	    fi; \
	    echo "$(1)-source: applied $$patch"; \
	done; \
	$(ECO_MOVE) $$out/design.json "" "$$out/"; \
	echo "$$digest" > $$out/.digest
endef

# ==============================================================================
# Revision 1 from the base sources, revision 2 from revision 1
# ==============================================================================
eco1-source:
	$(call eco_source,eco1,.,)

eco2-source: eco1-source
	$(call eco_source,eco2,build/eco1/src,build/eco1/src/)
