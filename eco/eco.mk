# Release 1.1: the feed-order timeout as a functional ECO on release 1.0's routed top
# The RTL and bench changes are patches, applied to copies of rtl/, tb/ and model/ in build/eco/src.
# The copy is made again only when the content of a patch or a source changes, and a file whose
# content stays keeps its date, so that synthesis does not run again for a bench patch.
ECO_SOURCE = build/eco/src
ECO_PATCHES = eco/rtl_feed_timeout.patch $(wildcard eco/bench_feed_timeout.patch)

.PHONY: eco-source
eco-source:
	@stamp=$$(cat $(ECO_PATCHES) rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv | sha256sum | cut -c1-16); \
	if [ -f $(ECO_SOURCE)/.stamp ] && [ "$$(cat $(ECO_SOURCE)/.stamp)" = "$$stamp" ]; then \
	  echo "eco-source: $(ECO_SOURCE) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SOURCE).next && mkdir -p $(ECO_SOURCE).next && cp -r rtl tb model $(ECO_SOURCE).next/ && \
	for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SOURCE).next && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done && mkdir -p $(ECO_SOURCE) && rsync -rc --delete --exclude .stamp $(ECO_SOURCE).next/ $(ECO_SOURCE)/ && \
	rm -rf $(ECO_SOURCE).next && echo $$stamp > $(ECO_SOURCE)/.stamp && \
	echo "eco-source: $(ECO_PATCHES) applied in $(ECO_SOURCE)"
