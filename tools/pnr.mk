# place and route: laypnr runs each stage script of flow/ in batch; its own commands stand in tools/pnr_hooks,
# which the stage scripts source by name where a hook of that name exists
PNR_TOOL := laypnr
PNR_RUN := $(PNR_TOOL) -exit
PNR_HOOKS := tools/pnr_hooks
