# Write-reserve ECO: the patched copy of the RTL, bench and model

ECO_SOURCES ?= build/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch

.PHONY: eco-sources

# The frozen files are copied and patched without fuzz, so a hunk that no
# longer matches its file stops the build instead of landing elsewhere.
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	cp -r tests/model $(ECO_SOURCES)/tests/
	for file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/$$file || exit 1; \
	done
	sed 's#"build/eco/#"$(ECO_SOURCES)/#' eco/design.json > $(ECO_SOURCES)/design.json
