# sources as the design description lists them, constraints of the functional mode
PART_DESIGN = designs/ptu_part.json
PART_SDC = constraints/ptu_part_func.sdc
PART_SDC_FILES = $(wildcard constraints/ptu_part_*.sdc)
