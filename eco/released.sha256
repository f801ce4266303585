74055ab81a1cbae82d0451d502c91bef6baf307de977b7933d84be91b5776329  build/base_1.2/src/build/bru/eco/bru.def
760f88b7c7b7f30a9e59296f030b7a8420a2d813ad91bee6475cdd408f091aba  build/base_1.2/src/build/bru_l3/spares/bru_l3.def
