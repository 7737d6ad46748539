# release 1.0 (d3cb611): its final DEF and netlist, rebuilt at eight threads from its synthesized netlist
647a6b872dab71b9bd5be33e0a204ec89c4683a7bbc0777932e2e5f8009d7764  build/rel10/final.def
566aa64bdc8219588793de27d8e44f0f3e7d9ec143c9b8bcfbfe56b7667a5dd6  build/rel10/final.v
