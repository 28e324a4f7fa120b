Run records
========================================== ========= ========= ========= === ========= ======== === =========
Record                                     Level     Stage     Setup WNS TNS Hold WNS  Overflow DRC Area
========================================== ========= ========= ========= === ========= ======== === =========
``01-trial-synthesis.rst``                 both      synthesis —         —   —         —        —   —
``02-trial-tree-and-routing.rst``          partition routed    +0.28 ns  0   —         1,614    0   —
``02-trial-tree-and-routing.rst``          top       routed    −1.22 ns  —   —         4,591    0   —
``03-balanced-trees-and-one-sram-row.rst`` partition GDS       +0.36 ns  0   +0.10 ns  1        0   0.634 mm²
``03-balanced-trees-and-one-sram-row.rst`` top       GDS       +0.32 ns  0   +0.09 ns  17       0   6.587 mm²
``04-signoff-partition.rst``               partition sign-off  +0.361 ns 0   +0.094 ns —        0   0.634 mm²
``05-signoff-top.rst``                     top       sign-off  met       0   −0.002 ns —        —   6.587 mm²
``06-partition-record.rst``                partition sign-off  +0.361 ns 0   +0.094 ns —        0   0.634 mm²
``07-frozen-rtl-through-ci.rst``          top       routed    +0.143 ns 0   +0.019 ns —        0   —
``08-partition-diodes-signoff.rst``        partition sign-off  +0.369 ns 0   +0.051 ns —        0   0.635 mm²
``09-signoff-top.rst``                     top       sign-off  +0.097 ns 0   +0.064 ns 32       0   6.598 mm²
``10-sram-clock-buffers.rst``              partition GDS       +0.25 ns  —   —         —        0   —
``10-sram-clock-buffers.rst``              top       GDS       +0.28 ns  —   —         —        0   —
``11-area-synthesis.rst``                  top       placement +0.213 ns 0   —         —        —   —
``12-balanced-top-chains.rst``             top       GDS       +0.328 ns 0   +0.064 ns —        0   6.598 mm²
``13-die-insets.rst``                      partition GDS       +0.50 ns  —   —         —        0   1.036 mm² die
``13-die-insets.rst``                      top       GDS       +0.34 ns  —   —         —        0   7.874 mm² die
``14-encoder-area.rst``                    top       synthesis —         —   —         —        —   —
``15-decoder-lane-area.rst``               both      synthesis —         —   —         —        —   —
``16-clean-signoff.rst``                   partition sign-off  +0.533 ns 0   +0.037 ns —        0   1.009 mm² die
``16-clean-signoff.rst``                   top       sign-off  +0.400 ns 0   +0.042 ns —        0   7.765 mm² die
``17-narrow-window-spares.rst``            top       GDS       +0.267 ns —   +0.045 ns —        0   —
``18-clean-signoff-spares.rst``            partition sign-off  +0.533 ns 0   +0.037 ns —        0   1.009 mm² die
``18-clean-signoff-spares.rst``            top       sign-off  +0.267 ns 0   +0.045 ns —        0   7.765 mm² die
``19-release-signoff.rst``                 partition sign-off  +0.533 ns 0   +0.037 ns —        0   1.009 mm² die
``19-release-signoff.rst``                 top       sign-off  +0.144 ns 0   +0.051 ns —        0   7.765 mm² die
``20-area-account.rst``                    partition GDS       —         —   —         —        —   0.427 mm² cells
``20-area-account.rst``                    top       GDS       —         —   —         —        —   1.845 mm² cells
``21-partial-scan.rst``                    top       GDS       +0.155 ns —   +0.062 ns —        0   1.797 mm² cells
``22-area-levers.rst``                     both      placement +0.314 ns —   —         —        —   2.767 mm² weighted
``23-release-1.1-signoff.rst``             partition sign-off  0 ns      0   +0.084 ns —        0   0.876 mm² die
``23-release-1.1-signoff.rst``             top       sign-off  0 ns      0   +0.081 ns —        0   6.951 mm² die
``24-release-1.2-signoff.rst``             partition sign-off  0 ns      0   +0.053 ns 279      0   0.876 mm² die
``24-release-1.2-signoff.rst``             top       sign-off  0 ns      0   +0.066 ns 6        0   6.951 mm² die
``25-release-1.3-eco.rst``                 partition sign-off  0 ns      0   +0.053 ns 279      0   0.876 mm² die
``25-release-1.3-eco.rst``                 top       sign-off  0 ns      0   +0.028 ns 0        0   6.951 mm² die
``26-release-1.3.1-eco-form.rst``          partition sign-off  0 ns      0   +0.053 ns 279      0   0.876 mm² die
``26-release-1.3.1-eco-form.rst``          top       sign-off  0 ns      0   +0.028 ns 0        0   6.951 mm² die
``27-release-1.4-recompress-eco.rst``      partition sign-off  0 ns      0   +0.053 ns 279      0   0.876 mm² die
``27-release-1.4-recompress-eco.rst``      top       sign-off  0 ns      0   +0.034 ns 0        0   6.951 mm² die
``28-release-1.5-record-buffer-eco.rst``   partition sign-off  0 ns      0   +0.053 ns 279      0   0.876 mm² die
``28-release-1.5-record-buffer-eco.rst``   top       sign-off  0 ns      0   +0.034 ns 0        0   6.951 mm² die
``29-release-1.6-rtl-fixes-new-top.rst``   partition sign-off  0 ns      0   +0.053 ns 279      0   0.876 mm² die
``29-release-1.6-rtl-fixes-new-top.rst``   top       sign-off  0 ns      0   +0.031 ns 10       0   6.951 mm² die
========================================== ========= ========= ========= === ========= ======== === =========
