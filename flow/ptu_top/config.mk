# sources as the design description lists them, with the partition as a
# hardened block read from its abstract
TOP_DESIGN = designs/ptu_top.json
TOP_SDC = constraints/ptu_top_func.sdc
TOP_SDC_FILES = $(wildcard constraints/ptu_top_*.sdc)
TOP_BLOCKS = ptu_part
