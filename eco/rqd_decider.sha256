891e85865fb8e8f982c14060f30ef1653c0accb21bbc319a9f622aebfe567fc8  6_final.v
63a9ec07835405c9be0c6be193e0a44dbf0ab14a0753fd4f06f4663a7386002b  6_final.def
