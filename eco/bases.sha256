# Released DEFs of the bases of release 1.5: the 1.2 bank, the 1.2 top, the 1.3 ECO top, the 1.4 bank and the 1.4 top
8151aa584417b8237ae633d8a854107a053cb85fad8b2c59fcaf7e11454f4b4b bct_bank/6_final.def
d49290d96e7a347c53957d7b565a1c0af851870ec4b3dae6de43545bb4beb191 bct_top/6_final.def
443c1bbe36a9de4c7e77d2871b619159a6dde4e07989a9877a028a54ac685fb8 bct_top_eco/6_final.def
577e1adc4402321cb420f4a33bc931c61accb3d97fa14b1639e5dae9caa4440a bct_bank_spare/6_final.def
8a320975bd6e19850cebba81888475c362f9819ab39771d4c91cfc2e4df9c434 bct_top_spare/6_final.def
